{
  "top": "str_carrier",
  "files": [
    "rtl/common/str_clock_gate.sv",
    "rtl/common/str_ram_64x64.sv",
    "rtl/carrier/str_elastic.sv",
    "rtl/carrier/str_nco.sv",
    "rtl/carrier/str_farrow.sv",
    "rtl/carrier/str_align.sv",
    "rtl/carrier/str_equalizer.sv",
    "rtl/carrier/str_slicer.sv",
    "rtl/carrier/str_lms.sv",
    "rtl/carrier/str_ted.sv",
    "rtl/carrier/str_centroid.sv",
    "rtl/carrier/str_loop_filter.sv",
    "rtl/carrier/str_carrier_regs.sv",
    "rtl/carrier/str_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "str_top_tb",
    "files": [
      "rtl/common/str_sync.sv",
      "rtl/common/str_reset_sync.sv",
      "rtl/common/str_ram_128x64.sv",
      "rtl/top/str_sample_pipe.sv",
      "rtl/top/str_merge.sv",
      "rtl/top/str_link.sv",
      "rtl/top/str_regs.sv",
      "rtl/top/str_top.sv",
      "tb/str_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_carrier0",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=low_rate",
      "+test=gaps +seed=2",
      "+test=credits +seed=3",
      "+test=overflow +seed=4",
      "+test=retune +seed=5",
      "+test=fixed +seed=6",
      "+test=core_reset +seed=7",
      "+test=port_reset +seed=8",
      "+test=core_sweep +seed=9",
      "+test=port_sweep +seed=10"
    ]
  },
  "spec": "doc/datapath.rst",
  "model": "model/str_carrier.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/str_carrier/config.mk",
    "sdc": [
      "constraints/str_carrier_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_carrier_msym",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}