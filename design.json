{
  "top": "str_top",
  "files": [
    "rtl/common/str_clock_gate.sv",
    "rtl/common/str_sync.sv",
    "rtl/common/str_reset_sync.sv",
    "rtl/common/str_ram_64x64.sv",
    "rtl/common/str_ram_128x64.sv",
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
    "rtl/carrier/str_carrier.sv",
    "rtl/top/str_sample_pipe.sv",
    "rtl/top/str_merge.sv",
    "rtl/top/str_link.sv",
    "rtl/top/str_regs.sv",
    "rtl/top/str_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "str_top_tb",
    "files": [
      "tb/str_top_tb.sv"
    ],
    "inc": [],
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
  "spec": "doc/interface.rst",
  "model": "model/str_carrier.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "str_carrier"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/str_top/config.mk",
    "sdc": [
      "constraints/str_top_func.sdc",
      "constraints/str_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_msym",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
