{
  "top": "prestatyn_ransac",
  "files": [
    "rtl/ransac_pkg.sv",
    "rtl/gen/ransac_solver_map_pkg.sv",
    "rtl/gen/ransac_seed_tables.sv",
    "rtl/gen/ransac_solver_rom.sv",
    "rtl/prestatyn_ransac.sv",
    "rtl/ransac_cdc.sv",
    "rtl/ransac_clock_gate.sv",
    "rtl/ransac_clock_mux.sv",
    "rtl/ransac_corr_store.sv",
    "rtl/ransac_csr.sv",
    "rtl/ransac_ctrl.sv",
    "rtl/ransac_fma.sv",
    "rtl/ransac_hyp_store.sv",
    "rtl/ransac_inlier.sv",
    "rtl/ransac_list_store.sv",
    "rtl/ransac_load.sv",
    "rtl/ransac_pose_out.sv",
    "rtl/ransac_rank.sv",
    "rtl/ransac_reset_sync.sv",
    "rtl/ransac_sampler.sv",
    "rtl/ransac_score.sv",
    "rtl/ransac_solver.sv",
    "rtl/ransac_solver_fetch.sv",
    "rtl/ransac_solver_hypwr.sv",
    "rtl/ransac_solver_regfile.sv",
    "rtl/ransac_solver_seq.sv",
    "rtl/ransac_solver_side.sv",
    "rtl/ransac_sram_256x32.sv",
    "rtl/ransac_sram_256x64.sv",
    "rtl/ransac_sram_64x256.sv",
    "rtl/ransac_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prestatyn_ransac_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/ransac_tb_apb.sv",
      "tb/prestatyn_ransac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0 +verilator+seed+1 +verilator+rand+reset+2",
      "+test=reset_core +seed=2 +period_ns=1.0 +verilator+seed+2 +verilator+rand+reset+2",
      "+test=reset_core +seed=12 +period_ns=1.0 +verilator+seed+12 +verilator+rand+reset+2",
      "+test=reset_apb +seed=3 +period_ns=1.0 +verilator+seed+3 +verilator+rand+reset+2",
      "+test=reset_both +seed=4 +period_ns=1.0 +verilator+seed+4 +verilator+rand+reset+2",
      "+test=registers +seed=5 +period_ns=1.0 +verilator+seed+5 +verilator+rand+reset+2",
      "+test=backpressure +seed=6 +period_ns=1.0 +verilator+seed+6 +verilator+rand+reset+2",
      "+test=geometry +seed=7 +period_ns=1.0 +verilator+seed+7 +verilator+rand+reset+2",
      "+test=formats +seed=8 +period_ns=1.0 +verilator+seed+8 +verilator+rand+reset+2",
      "+test=ranking +seed=9 +period_ns=1.0 +verilator+seed+9 +verilator+rand+reset+2",
      "+test=degenerate +seed=10 +period_ns=1.0 +verilator+seed+10 +verilator+rand+reset+2",
      "+test=lists +seed=11 +period_ns=1.0 +verilator+seed+11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ransac.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_problem",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
