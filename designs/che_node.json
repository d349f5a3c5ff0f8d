{
  "top": "che_node",
  "files": [
    "rtl/che_pkg.sv",
    "rtl/che_clock_gate.sv",
    "rtl/che_sync.sv",
    "rtl/che_reset_sync.sv",
    "rtl/che_booth_encoder.sv",
    "rtl/che_carry_save_tree.sv",
    "rtl/che_multiplier.sv",
    "rtl/che_twiddle_rom.sv",
    "rtl/che_butterfly.sv",
    "rtl/che_pilot_buffer.sv",
    "rtl/che_threshold.sv",
    "rtl/che_group_averager.sv",
    "rtl/che_update_engine.sv",
    "rtl/che_tile_control.sv",
    "rtl/che_tile.sv",
    "rtl/che_fifo.sv",
    "rtl/che_sram_256x128.sv",
    "rtl/che_sram_256x64.sv",
    "rtl/che_register_crossing.sv",
    "rtl/che_register_block.sv",
    "rtl/che_gram_store.sv",
    "rtl/che_chain_merge.sv",
    "rtl/che_delta_tree.sv",
    "rtl/che_estimate_store.sv",
    "rtl/che_command_launch.sv",
    "rtl/che_tile_lane.sv",
    "rtl/che_slot_sequencer.sv",
    "rtl/che_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "che_node_tb",
    "files": [
      "tb/che_tb_pkg.sv",
      "tb/che_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=credits +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=resync +seed=3",
      "+test=pilot_first +seed=4",
      "+test=corners +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=ready_limit +seed=9",
      "+test=config_clear +seed=10",
      "+test=idle_head +seed=11",
      "+test=config_reset_first +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/che_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "che_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/node.mk",
    "sdc": [
      "constraints/che_node_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
