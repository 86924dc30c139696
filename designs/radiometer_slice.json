{
  "top": "radiometer_slice",
  "files": [
    "rtl/radiometer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_*.sv",
    "rtl/slice_*.sv",
    "rtl/radiometer_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "slice_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "radiometer_slice_tb",
    "files": [
      "tb/radiometer_tb_pkg.sv",
      "tb/radiometer_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=hazard +seed=2",
      "+test=phase +seed=3",
      "+test=gain +seed=4",
      "+test=statistics +seed=5",
      "+test=restart +seed=6",
      "+test=bist +seed=7",
      "+test=clear +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=workload +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slice_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/radiometer_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
