{
  "top": "mlse_tile",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_tile.sv",
    "rtl/mlse_tile_acs.sv",
    "rtl/mlse_tile_bmu.sv",
    "rtl/mlse_tile_branch.sv",
    "rtl/mlse_tile_feed.sv",
    "rtl/mlse_tile_output.sv",
    "rtl/mlse_tile_schedule.sv",
    "rtl/mlse_tile_survivor.sv",
    "rtl/mlse_tile_t1_diff.sv",
    "rtl/mlse_tile_tables.sv",
    "rtl/mlse_tile_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.004,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_tb",
    "files": [
      "rtl/mlse_core_reset.sv",
      "rtl/mlse_framer.sv",
      "rtl/mlse_reg_port.sv",
      "rtl/mlse_sample_ram.sv",
      "rtl/mlse_sequencer.sv",
      "rtl/mlse_status_snapshot.sv",
      "rtl/mlse_survivor_ram.sv",
      "rtl/mlse_sync.sv",
      "rtl/mlse_table_builder.sv",
      "rtl/mlse_tile_slice.sv",
      "rtl/mlse_top.sv",
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/ICGx2_ASAP7_75t_L.v",
      "tb/mlse_tb_pkg.sv",
      "tb/mlse_tb_if.sv",
      "tb/mlse_tb_env_pkg.sv",
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=cases",
      "+test=tapchange",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=status_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mlse_tile_1g/setup.tcl",
    "sdc": [
      "constraints/mlse_tile_1g.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
