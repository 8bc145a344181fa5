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
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/datapath.rst",
  "model": null,
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/str_carrier/config.mk", "sdc": ["constraints/str_carrier_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
