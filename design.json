{
  "top": "vcs_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/scan_out_mux.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/bank_ram.sv",
    "rtl/state_ram.sv",
    "rtl/rate_ram.sv",
    "rtl/async_fifo.sv",
    "rtl/arrival_port.sv",
    "rtl/departure_port.sv",
    "rtl/spi_port.sv",
    "rtl/clock_reset.sv",
    "rtl/sorter.sv",
    "rtl/stamp_unit.sv",
    "rtl/queue_manager.sv",
    "rtl/vcs_core.sv",
    "rtl/vcs_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 51.44,
      "target_ns": 51.44
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vcs_tb",
    "files": [
      "tb/vcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shares",
      "+test=collisions",
      "+test=reset_core",
      "+test=reset_lock",
      "+test=reset_chip +seed=3",
      "+test=spi",
      "+test=ecc",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bypass"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vcs_model.py",
  "macros": [
    "clkmul_pll",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/vcs_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_departure_mcells_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
