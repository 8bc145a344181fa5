Sign-off runs: time and memory
==============================

``make signoff`` signs off the levels of every revision, four up to release 1.0.1 and six from 1.1. In
release 1.0 it ran the A0 chain (partition, then top) beside the B0 chain, which on a 48 GB machine of 15
cores ended with the kernel's out-of-memory killer stopping the B0 partition's run while both partitions
compiled their gate-level simulations. Each level's run was then measured alone, and the runs now go one
after another.

Measurement
-----------

``tests/resources/peak_memory.py`` starts the run and, once a second, adds up the resident memory of the
run and of every process below it. It records the elapsed time, the peak of that sum and the largest single
process. The sum counts pages shared between processes once for each process, so it overstates the real
use a little, which errs on the safe side for scheduling. ``make signoff`` writes the line of each level
to ``build/signoff_LEVEL.memory``.

Each run is ``signoff run signoff/LEVEL.toml -j 7``, on a machine with 15 cores and 47 GiB of memory.

Figures
-------

===================  =====  ===========  ==========  ==============  ===============
level                run    elapsed      peak, tree  largest single  verdict
===================  =====  ===========  ==========  ==============  ===============
``str_carrier``      S14    1,666 s      23.8 GB     8.2 GB          SIGNOFF PASS
``str_top``          S15    1,959 s      18.7 GB     9.8 GB          SIGNOFF PASS
``str_carrier_b0``   S16    1,714 s      30.8 GB     12.4 GB         SIGNOFF PASS
``str_carrier``      REL4   1,682 s      24.0 GB     9.3 GB          SIGNOFF PASS
``str_top``          REL4   1,926 s      18.2 GB     9.8 GB          SIGNOFF PASS
``str_carrier_b0``   REL4   1,682 s      23.3 GB     12.4 GB         SIGNOFF PASS
``str_top_b0``       REL4   1,949 s      17.3 GB     9.5 GB          SIGNOFF PASS
``str_carrier_c0``   S17    1,984 s      26.5 GB     12.2 GB         SIGNOFF PASS
``str_top_c0``       S18    1,928 s      19.1 GB     9.5 GB          SIGNOFF PASS
``str_carrier``      REL5   1,638 s      21.7 GB     8.4 GB          SIGNOFF PASS
``str_top``          REL5   1,775 s      16.2 GB     8.6 GB          SIGNOFF PASS
``str_carrier_b0``   REL5   1,565 s      24.3 GB     11.9 GB         SIGNOFF PASS
``str_top_b0``       REL5   1,874 s      16.8 GB     9.2 GB          SIGNOFF PASS
``str_carrier_c0``   REL5   1,371 s      25.4 GB     12.1 GB         SIGNOFF PASS
``str_top_c0``       REL5   1,641 s      18.1 GB     9.1 GB          SIGNOFF PASS
``str_carrier_d0``   SD1    1,696 s      24.7 GB     10.8 GB         SIGNOFF FAIL
``str_top_d0``       ST1    2,557 s      18.1 GB     9.9 GB          SIGNOFF FAIL
``str_carrier_d0``   SD2    1,752 s      24.5 GB     10.7 GB         SIGNOFF FAIL
``str_top_d0``       ST2    2,557 s      15.2 GB     9.6 GB          SIGNOFF FAIL
``str_carrier_d0``   SD3    1,467 s      24.9 GB     9.0 GB          SIGNOFF PASS
``str_top_d0``       ST3    2,101 s      18.0 GB     9.9 GB          SIGNOFF PASS
``str_carrier``      REL6   1,349 s      27.2 GB     10.4 GB         SIGNOFF PASS
``str_top``          REL6   1,634 s      20.8 GB     8.4 GB          SIGNOFF PASS
``str_carrier_b0``   REL6   1,383 s      25.9 GB     10.0 GB         SIGNOFF PASS
``str_top_b0``       REL6   1,634 s      18.8 GB     9.3 GB          SIGNOFF PASS
``str_carrier_c0``   REL6   1,409 s      27.2 GB     12.9 GB         SIGNOFF PASS
``str_top_c0``       REL6   1,639 s      18.2 GB     9.5 GB          SIGNOFF PASS
``str_carrier_d0``   REL6   1,461 s      23.7 GB     10.6 GB         SIGNOFF PASS
``str_top_d0``       REL6   1,703 s      19.5 GB     8.5 GB          SIGNOFF PASS
``str_carrier_b0``   S19    1,454 s      27.8 GB     12.3 GB         SIGNOFF PASS
``str_top_b0``       S20    1,770 s      17.0 GB     10.6 GB         SIGNOFF PASS
``str_carrier_c0``   S21    1,632 s      26.4 GB     10.2 GB         SIGNOFF PASS
``str_carrier``      S22    1,664 s      23.3 GB     9.2 GB          SIGNOFF PASS
``str_carrier_d0``   SD4    1,937 s      24.6 GB     10.5 GB         SIGNOFF PASS
``str_top``          S23    2,095 s      18.7 GB     9.1 GB          SIGNOFF PASS
``str_top_d0``       ST4    1,903 s      20.0 GB     8.4 GB          SIGNOFF PASS
``str_top_b0``       S24    2,034 s      19.4 GB     9.6 GB          SIGNOFF PASS
``str_top_c0``       S25    1,986 s      18.6 GB     9.9 GB          SIGNOFF PASS
``str_carrier``      S26    1,900 s      23.1 GB     8.4 GB          SIGNOFF PASS
``str_carrier_d0``   SD5    1,785 s      22.9 GB     8.0 GB          SIGNOFF FAIL
``str_carrier``      S27    1,646 s      29.3 GB     8.6 GB          SIGNOFF PASS
``str_carrier_d0``   SD6    1,618 s      22.8 GB     8.5 GB          SIGNOFF PASS
``str_top``          S28    1,871 s      18.1 GB     9.4 GB          SIGNOFF PASS
``str_top_d0``       ST5    1,952 s      19.4 GB     8.5 GB          SIGNOFF PASS
``str_carrier_b0``   S29    1,665 s      27.7 GB     12.6 GB         SIGNOFF PASS
``str_carrier_c0``   S30    1,364 s      24.9 GB     13.3 GB         SIGNOFF PASS
``str_top_b0``       S31    1,767 s      18.3 GB     10.3 GB         SIGNOFF PASS
``str_top_c0``       S32    1,745 s      18.9 GB     8.8 GB          SIGNOFF PASS
===================  =====  ===========  ==========  ==============  ===============

SD1, ST1, SD2 and ST2 are D0's first full sign-offs, which fail on setup slack (``first_pass_d0.rst``); each
ran beside a CI run or a layout run, and ST1 and ST2 beside the tail of SD1 and SD2. SD3 and ST3 sign off
D0's closed layouts (``closure_d0.rst``), each beside layout trials. With D0, ``make signoff`` runs eight
levels, about 3.7 hours of sign-off in turn from these figures (REL5, SD3 and ST3), and the checks after them. S14 to S16 ran on the
layouts of REL3 while other work shared the machine, S17 and S18 on the C0 layouts of the development build,
REL4 and REL5 in clean clones with nothing beside ``make signoff``, and REL6 in a clean clone with the
new-user trial NU1's layout build (16 minutes, at most 3.0 GB) beside its first run. The same level's peak differs by up to 7.5
GB between runs (S16 and REL4), because the bench's gate-level simulations do not always overlap in the same
way.

The partitions peak while their gate-level simulations of the whole bench compile and run side by side,
and the B0 partition's netlist, with its 1,359 added cells, needs the most. The largest single process is
sign-off's own (a Python process) in every run.

Schedule
--------

One level at a time keeps the peak at that of the largest run, 30.8 GB (S16), which leaves about 16 GB, a
third of the machine's 47 GiB, for the operating system, the page cache and the scatter between runs. Two
runs side by side could add up to 54.6 GB, as the two partitions did in release 1.0 (S14 and S16), which is
more than the machine has, and the pair with the least memory, the two tops, would still leave only 11 GB
and save a quarter of the time. The four runs took 121 minutes in turn in REL4, and B0's constraint
targets, flat timing, clock skew, the IR sum and the SRAM risk figures of both revisions 8 more (2 hours
9 minutes for ``make signoff``). With C0, REL5's six runs took 164 minutes in turn and the checks after
them 10 more (2 hours 54 minutes); its largest peak was the C0 partition's, 25.4 GB. A machine with 96 GB or more could run the two revisions side by side
again, but ``make signoff`` does not. With D0, REL6's eight runs took 204 minutes in turn and ``make
signoff`` 3 hours 40 minutes, with the layouts' up-to-date checks ahead of the runs and the checks of all
four revisions after them; its largest peak was 27.2 GB (the A0 and C0 partitions).

S19 to S25, SD4 and ST4 ran on the development build of ``runs/register_port.rst``, one after another.
Beside them ran, at times, the hand-off builds (``make handoff-d0``, which peaked at 17.3 GB, beside S19 and
``make handoff`` beside S20) and the CI checks CI12 and CI13 (beside S23, ST4, S24 and S25). ST4 and S23 took
12% and 28% longer than REL6's runs of their levels.

S26 to S32, SD5, SD6 and ST5 ran on the development build of ``runs/reset_crossing.rst``. The partitions
ran one at a time, at times beside layout runs and sign-off's extraction of other levels. The tops ran two
at a time, S28 beside ST5 and S31 beside S32, 90 s apart: the machine's memory in use, read every 15 s,
stayed at or under 30 GB with S28 and ST5 together and 33 GB with S31 and S32, and each pair took about 33
minutes where two runs in turn take an hour. ``make signoff`` still runs one level at a time.

The CI check peaked at 19.2 GB over its whole run (CI11, its largest process 4.0 GB, in synthesis), so it
does not fit beside a partition's sign-off either, and REL6 ran the two in turn.

Release 1.0's second release run, REL2, was lost with its build folder when the machine was shut down, and
none of its logs is left. Whether memory had a part in it can't be told.
