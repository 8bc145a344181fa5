Interface
=========

Herbertia-STR takes four carriers from the channelizer, recovers their symbol timing, equalizes them and
sends their symbols to the LDPC decoder cluster over one credit link. This document specifies everything
that is seen at its ports and registers. The arithmetic of a carrier is in the carrier datapath document.

Ports of ``str_top``
--------------------

=====================  =====  ===========  ======================================================
port                   dir    clock        meaning
=====================  =====  ===========  ======================================================
``clk``                in                  core clock, 1.41 GHz
``rst_n``              in     async        core reset, active low
``reg_clk``            in                  register port clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``          in     async        register port reset, active low
``chn_valid[3:0]``     in     ``clk``      sample pair valid, one bit per carrier
``chn_data[191:0]``    in     ``clk``      carrier ``c`` in bits ``48c+47:48c``
``dec_valid``          out    ``clk``      a beat is on ``dec_data``
``dec_carrier[1:0]``   out    ``clk``      carrier of the beat
``dec_data[127:0]``    out    ``clk``      four symbols, oldest in bits 31:0
``dec_ready``          out    ``clk``      the link counts credits
``dec_credit[3:0]``    in     ``clk``      one credit pulse per beat slot, one bit per carrier
``reg_req``            in     ``reg_clk``  access request (four-phase)
``reg_we``             in     ``reg_clk``  1 for a write
``reg_addr[11:0]``     in     ``reg_clk``  word address
``reg_wdata[31:0]``    in     ``reg_clk``  write data
``reg_ack``            out    ``reg_clk``  access acknowledge (four-phase)
``reg_rdata[31:0]``    out    ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``            in                  scan shift enable, 0 in functional mode
``test_mode``          in                  test mode, 0 in functional mode
``scan_in[71:0]``      in                  scan chain inputs
``scan_out[71:0]``     out                 scan chain outputs
=====================  =====  ===========  ======================================================

A sample is complex, with 12-bit signed I in its lower and 12-bit signed Q in its upper half. A pair
carries sample 0 (the earlier) in bits 23:0 and sample 1 in bits 47:24 of the carrier's field. A symbol
is 32 bits, with 16-bit signed I in bits 15:0 and Q in bits 31:16, both with 14 fractional bits.

Scan chains 0 to 63 run through the partitions (16 each, carrier ``c`` on chains ``16c`` to ``16c+15``),
chains 64 to 70 through the top's ``clk`` registers and chain 71 through its ``reg_clk`` registers.

Channelizer samples
-------------------

Each cycle with ``chn_valid[c]`` high offers one sample pair to carrier ``c``. There is no back-pressure.
A pair is accepted when the carrier is enabled, out of reset and its elastic buffer has room (the carrier
datapath document gives the rule). Pairs offered while the carrier is disabled or in reset are ignored. A
pair dropped for lack of room sets the carrier's ``STATUS.overflow``.

Decoder link
------------

A beat carries four consecutive symbols of one carrier. ``dec_valid``, ``dec_carrier`` and ``dec_data`` are
driven from registers and change only on ``clk``. At most one beat is sent per cycle.

Each carrier has a credit counter (7 bits, 0 after reset). A beat is sent only for a carrier whose counter
is at least 1, and it takes one credit. A pulse on ``dec_credit[c]`` in a cycle in which ``dec_ready`` is
high adds one credit to carrier ``c``. Pulses while ``dec_ready`` is low are ignored, as is a pulse that
finds the counter at 127. ``dec_ready`` is driven from a register. It is low while the core is in reset,
falls within 8 cycles after ``rst_n`` falls, and rises within 16 cycles after ``rst_n`` rises.

The decoders must keep to these rules:

- After ``dec_ready`` rises, a decoder sends one credit for each free beat slot of a carrier, and then one
  for each further slot as it is freed, including slots that still hold beats received before
  ``dec_ready`` fell.
- When ``dec_ready`` falls, a decoder takes back all credits that it has given and not yet seen used.
- A decoder gives at most 127 credits to a carrier.

A carrier is eligible when its merge buffer holds at least one full beat and its counter is at least 1.
Carriers are served in order 0, 1, 2, 3, 0 and so on. The carrier that holds the grant keeps it for up to
``WEIGHT[c]`` consecutive beats while it stays eligible. Then, or as soon as it is not eligible, the grant
moves to the next eligible carrier in that order, without an idle cycle. A weight of 0 counts as 1. A
cycle in which no carrier is eligible ends the run, and the grant then goes to the next eligible carrier
after the last holder.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises. It then lowers ``reg_req``
and waits for ``reg_ack`` to fall before the next request. ``reg_rdata`` is valid while ``reg_ack`` is high,
and reads 0 after a write. The port captures address, write enable and data in ``reg_clk`` registers when
it accepts a request, and the core works only from that copy.

An access takes about six ``reg_clk`` cycles: ``reg_ack`` rises about five cycles after ``reg_req`` and
falls at the first or second ``reg_clk`` edge after ``reg_req`` falls. A request that follows at once waits until
the last access has ended on the core side, so back-to-back accesses are about eight cycles (80 ns)
apart. Every address answers. Addresses that hold no register read
0 and ignore writes. Bits outside a register's fields read 0 and ignore writes. Word addresses 0x000 to 0x0FF hold the top's registers, and carrier ``c`` occupies
0x400 + 0x100 ``c`` to 0x4FF + 0x100 ``c`` with the register offsets below.

Top registers
~~~~~~~~~~~~~

==========  ============  ======  ==========  =====================================================
address     name          access  reset       fields
==========  ============  ======  ==========  =====================================================
0x000       ID            RO      0x53545201  block identifier
0x001       ENABLE        RW      0           bit ``c``: carrier ``c`` enabled
0x002       WEIGHT        RW      0x1111      bits ``4c+3:4c``: link weight of carrier ``c``
0x003       MERGE_OVF     RW1C    0           bit ``c``: a symbol of carrier ``c`` was dropped
0x004+c     BEATS_c       RO      0           beats of carrier ``c`` sent on the link (wraps)
0x008       CREDITS       RO      0           bits ``8c+6:8c``: credit counter of carrier ``c``
==========  ============  ======  ==========  =====================================================

While ``ENABLE[c]`` is low, carrier ``c`` and its merge buffer are held in reset. Symbols in the merge
buffer that have not been sent, a partial beat among them, are dropped. A beat already on the link is not
affected, and the credit counter keeps its value. Carrier registers stay readable and writable. While
``ENABLE[c]`` is low ``SYMBOLS`` reads 0, and ``STATUS.overflow`` and ``BEATS_c`` keep their values.

Carrier registers
~~~~~~~~~~~~~~~~~

The settings marked S are shadowed. The carrier works from a copy that follows the written value while the
carrier is disabled and is frozen while it is enabled, so a setting takes effect when ``ENABLE[c]`` rises.
A read returns the written value.

=========  ============  ======  ============  ===============================================
offset     name          access  reset         fields
=========  ============  ======  ============  ===============================================
0x00       CTRL          RW      0x00000007    0 ``adapt_en`` (S), 1 ``centroid_en`` (S),
                                               2 ``loop_en`` (S), 3 ``hold``, 6:4 ``mod`` (S)
0x01       M_NOM         RW, S   0             NCO tuning word ``M_nom``
0x02       RECIP         RW, S   0x00010000    19:0 ``R``, 16 fractional bits
0x03       GAINS         RW, S   0             4:0 ``kp_shift``, 12:8 ``ki_shift``,
                                               20:16 ``kc_shift``, 28:24 ``lms_shift``
0x04       RADII         RW, S   0             15:0 ``R1``, 31:16 ``R2``
0x05       RADIUS3       RW, S   0             15:0 ``R3``
0x06       THRESH        RW, S   0             15:0 ``TH12``, 31:16 ``TH23``
0x07       HOLDOFF       RW, S   0             15:0 symbols before adaptation starts
0x10+i     TAP_INIT_i    RW, S   see below     15:0 I, 31:16 Q of the start value of tap ``i``
0x20       STATUS        RW1C    0             0 ``overflow`` (elastic buffer); 1 enabled (RO)
0x21       SYMBOLS       RO      0             symbols delivered since the carrier was enabled
0x22       LOOP_V        RO      0             loop filter output ``V``
0x23       LOOP_I        RO      0             loop filter integrator ``I``
0x24       CENTROID      RO      0             tap centroid ``C``
0x30+i     TAP_i         RO      TAP_INIT_i    15:0 I, 31:16 Q of tap ``i`` now, ``TAP_INIT_i``
                                               while the carrier is disabled
=========  ============  ======  ============  ===============================================

``CENTROID`` reads ``C`` as the carrier datapath document defines it, the tap energy weighted by twice the
signed distance of each tap from a reference tap, positive for taps above it. In revision C0 the reference
is tap ``floor(EQ_TAPS / 2)``, the centre tap that ``TAP_INIT`` loads with 1.0, so ``CENTROID`` reads 0
while the taps keep their reset values. In revisions A0 and B0 it is ``(EQ_TAPS - 1) / 2``. With an even
``EQ_TAPS`` their ``CENTROID`` then reads higher by the total tap energy (0x00100000 for the reset taps),
and while ``centroid_en`` is set their timing loop settles the strobes early, so that ``LOOP_V``,
``LOOP_I`` and the symbols differ from C0's too. The offset grows as ``kc_shift`` falls. In A0 and B0 with
an even ``EQ_TAPS``, ``kc_shift`` must be 12 or more, or ``centroid_en`` clear, because the strobes then
settle 0.07 symbol early at 10 and the model loses lock at 8 (the model note, Lock results). With an odd ``EQ_TAPS`` every revision behaves the
same. The ``ID`` register reads the same value in every revision, because C0 changes only the carrier
partition.

``i`` runs from 0 to ``EQ_TAPS - 1``. ``TAP_INIT`` of the centre tap ``EQ_TAPS / 2`` resets to 0x00004000
(1.0) and all others to 0. The NCO tuning follows the phase-accumulator relation of the paper on the
enhanced DDS digital modulator (section II.B), f_out = M f_ref / 2^32, with f_ref the sample rate and f_out
the T/2 strobe rate 2 Rs, so ``M_NOM = round(2^33 Rs / f_s)`` and ``R = floor(2^48 / M_NOM)``. ``hold`` acts
from the cycle after the partition answers the write. The last step is taken in the cycle of ``cfg_ack``,
and steps resume in the cycle after the answer to the write that clears it. While ``hold`` is set the
carrier takes no step and its elastic buffer fills.

Modulations. Decisions, and with them adaptation, exist for QPSK, 8PSK, 16APSK and 32APSK (``mod`` 0 to 3).
For any other modulation, ``mod`` 4 to 7 must be set: the taps are not adapted and keep the values that
``TAP_INIT`` loads, and timing recovery works as for the others.

Configuration bus of a partition
--------------------------------

The top drives each partition's ``cfg_`` ports from registers. ``cfg_req`` is a one-cycle pulse with
``cfg_we``, ``cfg_addr[7:0]`` (the register offset) and ``cfg_wdata`` valid in the same cycle. The partition
answers two cycles later with a one-cycle ``cfg_ack`` and ``cfg_rdata`` valid in that cycle (0 after a
write). The top sends no new request before the answer. The next request may come in the cycle of the
answer.

Partition ports
---------------

===================  =====  ===============================================================
port                 dir    meaning
===================  =====  ===============================================================
``clk``              in     core clock
``rst_n``            in     synchronous reset, active low, from the top's reset tree
``enable``           in     carrier enable, registered at the top; low holds the datapath in reset
``smp_valid``        in     sample pair valid
``smp_data[47:0]``   in     sample pair
``sym_valid``        out    symbol valid
``sym_data[31:0]``   out    symbol
``cfg_req``          in     configuration request pulse
``cfg_we``           in     1 for a write
``cfg_addr[7:0]``    in     register offset
``cfg_wdata[31:0]``  in     write data
``cfg_ack``          out    answer pulse
``cfg_rdata[31:0]``  out    read data
``scan_en``          in     scan shift enable
``test_mode``        in     test mode
``scan_in[15:0]``    in     scan chain inputs
``scan_out[15:0]``   out    scan chain outputs
===================  =====  ===============================================================

The datapath leaves reset in the second cycle after ``enable`` rises, the first in which it accepts a pair.
It runs with the settings of every write requested two or more cycles before the rise, and with none
requested in the cycle of the rise or later. A write requested in the cycle before the rise reaches every
setting but ``TAP_INIT_i``. The datapath is in reset from the second cycle after ``enable`` falls, and
``sym_valid`` is low from the third.

Resets
------

Each reset is asserted asynchronously and released synchronously to its own clock. Both clocks must run
during a reset. Outside a reset either clock may stop, and an access then waits until both run.

==============  ================  =========================================================================
reset           minimum length    what it does alone
==============  ================  =========================================================================
``rst_n``       32 ``clk``        Clears the partitions, merge buffers, link, credit counters and the top's
                cycles            core registers (``ENABLE`` falls, so every carrier stops). ``dec_valid``
                                  and ``dec_ready`` go low. The register port keeps working: an access that
                                  is pending or arrives during the reset waits and completes after it ends,
                                  on the registers as they are after reset.
``reg_rst_n``   8 ``reg_clk``     Clears the register port on both sides of the crossing. ``reg_ack`` is
                cycles            low from the second ``reg_clk`` edge after ``reg_rst_n`` falls. An access
                                  in progress is abandoned: a write may or may not have been applied, and a
                                  read returns nothing. The carriers, the link and every register keep
                                  running and keep their values.
==============  ================  =========================================================================

The 32 cycles cover the reset synchronizer, the pipelined reset tree to the partitions and the
clock-gated registers, which the clock gates open during reset. The 8 ``reg_clk`` cycles (80 ns) cover the
``reg_clk`` synchronizer and the synchronizer of ``reg_rst_n`` into ``clk``.

No port accepts a transfer while the logic behind it is in reset: samples are ignored while the core or
the carrier is in reset, credits while ``dec_ready`` is low, and requests while the port is in reset. A
request raised during or right after ``reg_rst_n`` is simply held by the requester until it is accepted, so
an access in the first cycle after either reset ends completes normally.

Test modes
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1, both clocks run at
100 MHz, every flip-flop but the two of each reset synchronizer shifts, and each synchronized reset
follows its reset port directly. Scan flip-flops have only an inverted output, so a chain inverts its data
at every flip-flop: the bit that leaves ``scan_out`` after ``n`` shifts through ``n`` flip-flops is the
input bit inverted ``n`` times.

Where requests meet
-------------------

=========================================================  ==============================================
case                                                       outcome
=========================================================  ==============================================
A write-1-to-clear of a sticky flag in the cycle of a new  The flag stays set.
event
A credit pulse and a beat of the same carrier in one       Both count; the counter is unchanged.
cycle
A credit pulse with the counter at 127                     Ignored.
A pair arrives with 128 pairs waiting, while a step takes  Dropped: room is judged at the start of the
one in the same cycle                                      cycle.
A read of a counter or status value in the cycle it        Either value; the order is free.
changes
A write to a shadowed setting near the rise of             Either value may be taken; write settings
``ENABLE[c]``                                              before enabling.
``ENABLE[c]`` falls while a beat of carrier ``c`` is on    The beat completes. Beats not yet sent are
the link                                                   dropped.
Two carriers eligible                                      The grant order above decides.
``rst_n`` during a register access                         The access completes after the reset.
``reg_rst_n`` during a register access                     The access is abandoned, as above.
=========================================================  ==============================================

Throughput
----------

A carrier delivers at most one symbol per step and so covers 100 Mbaud to 1.2 Gbaud at 2.82 GS/s in. The
link sends up to four symbols per cycle (5,640 Msym/s), above the 4,800 Msym/s of four carriers at
1.2 Gbaud.

Revision D0, the 1.5 GHz grade
------------------------------

D0 runs C0's function at a faster clock. Its pins, names, widths, protocols, resets and register map are
those of C0 (``ID`` reads the same), and only the clock differs: ``clk`` runs at 666 ps (1.5015 GHz) in
``func``. The rates per clock are unchanged, so the throughput figures scale by 709/666.

=========================================  ===============================  ==============
item                                       D0                               base
=========================================  ===============================  ==============
``clk`` in ``func``                        666 ps                           709 ps
``reg_clk``, and ``clk`` in ``shift``      10 ns                            10 ns
channelizer input delay (``chn_``)         267 ps                           284 ps
decoder link delay each way (``dec_``)     433 ps                           461 ps
register port (``reg_``)                   5 ns each way                    5 ns each way
sustained throughput, slowest carrier      at least 1,277 Msym/s            1,200 Msym/s
sustained throughput, link                 at least 5,110 Msym/s            4,800 Msym/s
=========================================  ===============================  ==============

The port budgets count from the block's mean register arrival, as in the base. The throughput figures are
measured by the testbench's sustained workload with C0's cases and ``clk`` at 666 ps.
