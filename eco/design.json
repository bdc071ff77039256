{
  "top": "vcs_chip",
  "files": [
    "build/vcs_chip_eco1/src/rtl/clock_gate.sv",
    "build/vcs_chip_eco1/src/rtl/clock_mux.sv",
    "build/vcs_chip_eco1/src/rtl/synchronizer.sv",
    "build/vcs_chip_eco1/src/rtl/scan_out_mux.sv",
    "build/vcs_chip_eco1/src/rtl/secded_encode.sv",
    "build/vcs_chip_eco1/src/rtl/secded_decode.sv",
    "build/vcs_chip_eco1/src/rtl/bank_ram.sv",
    "build/vcs_chip_eco1/src/rtl/state_ram.sv",
    "build/vcs_chip_eco1/src/rtl/rate_ram.sv",
    "build/vcs_chip_eco1/src/rtl/async_fifo.sv",
    "build/vcs_chip_eco1/src/rtl/arrival_port.sv",
    "build/vcs_chip_eco1/src/rtl/departure_port.sv",
    "build/vcs_chip_eco1/src/rtl/spi_port.sv",
    "build/vcs_chip_eco1/src/rtl/clock_reset.sv",
    "build/vcs_chip_eco1/src/rtl/sorter.sv",
    "build/vcs_chip_eco1/src/rtl/stamp_unit.sv",
    "build/vcs_chip_eco1/src/rtl/queue_manager.sv",
    "build/vcs_chip_eco1/src/rtl/vcs_core.sv",
    "build/vcs_chip_eco1/src/rtl/vcs_chip.sv"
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
      "build/vcs_chip_eco1/src/tb/vcs_tb.sv"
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
