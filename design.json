{
  "top": "sqf",
  "files": [
    "rtl/sqf_pkg.sv",
    "rtl/sqf.sv",
    "rtl/sqf_clock_reset.sv",
    "rtl/sqf_synchronizer.sv",
    "rtl/sqf_clock_gate.sv",
    "rtl/sqf_clock_or.sv",
    "rtl/sqf_clock_buffer.sv",
    "rtl/sqf_fabric.sv",
    "rtl/sqf_apb_registers.sv",
    "rtl/sqf_coalescer.sv",
    "rtl/sqf_queue_state.sv",
    "rtl/sqf_queue_bank.sv",
    "rtl/sqf_ram_ring.sv",
    "rtl/sqf_ram_state.sv",
    "rtl/sqf_arbiter.sv",
    "rtl/sqf_arbiter_bank.sv",
    "rtl/sqf_arbiter_first.sv",
    "rtl/sqf_arbiter_search.sv",
    "rtl/sqf_ram_flags.sv",
    "rtl/sqf_planner.sv",
    "rtl/sqf_tags.sv",
    "rtl/sqf_completion.sv",
    "rtl/sqf_rf_records.sv",
    "rtl/sqf_rf_buffer.sv",
    "rtl/sqf_dispatcher.sv",
    "rtl/sqf_command.sv",
    "rtl/sqf_command_receiver.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_b",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sqf_tb",
    "files": [
      "tb/sqf_reference.sv",
      "tb/sqf_host.sv",
      "tb/sqf_command_processor.sv",
      "tb/sqf_apb_master.sv",
      "tb/sqf_fabric_monitor.sv",
      "tb/sqf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=switch",
      "+test=reset_core,reset_traffic",
      "+test=reset_fab",
      "+test=reset_apb",
      "+test=single_entry,one_bank",
      "+test=bad_doorbell",
      "+test=apb,arbiter_rows",
      "+test=fabric",
      "+test=powerup_return,delete",
      "+test=powerup,low_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sqf_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/full.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_entry",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
