{
  "top": "radiometer_backend",
  "files": [
    "build/low_power/source/rtl/radiometer_pkg.sv",
    "build/low_power/source/rtl/clamp_cell.sv",
    "build/low_power/source/rtl/clock_gate.sv",
    "build/low_power/source/rtl/reset_sync.sv",
    "build/low_power/source/rtl/sync_bit.sv",
    "build/low_power/source/rtl/sram_*.sv",
    "build/low_power/source/rtl/slice_*.sv",
    "build/low_power/source/rtl/radiometer_slice.sv",
    "build/low_power/source/rtl/top_*.sv",
    "build/low_power/source/rtl/radiometer_backend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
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
    "top": "radiometer_tb",
    "files": [
      "build/low_power/source/tb/radiometer_tb_pkg.sv",
      "build/low_power/source/tb/radiometer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_sweep +seed=3",
      "+test=power +seed=4",
      "+test=overrun +seed=5",
      "+test=adaptation +seed=6",
      "+test=converge +seed=7",
      "+test=phases +seed=8",
      "+test=bist +seed=9",
      "+test=stall +seed=10",
      "+test=scan +seed=11",
      "+test=cold +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "radiometer_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "derivative/sdc/radiometer_backend_512_func.sdc"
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
