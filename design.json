{
  "top": "malabor_gs",
  "files": [
    "rtl/bank_port.v",
    "rtl/class_group.v",
    "rtl/class_of_key.v",
    "rtl/clock_gate.v",
    "rtl/cpl_queue.v",
    "rtl/flow_state.v",
    "rtl/grant_buffer.v",
    "rtl/grant_unit.v",
    "rtl/hdr_ingress.v",
    "rtl/host_axi.v",
    "rtl/host_regs.v",
    "rtl/list_queue.v",
    "rtl/malabor_gs.v",
    "rtl/onehot_mux.v",
    "rtl/receive_update.v",
    "rtl/refill_search.v",
    "rtl/sender_unit.v",
    "rtl/size_class.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2048,
      "target_ns": 1.2048
    },
    {
      "port": "axi_clk",
      "period_ns": 2.4096,
      "target_ns": 2.4096
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "malabor_gs_tb",
    "files": [
      "model/gs_model_pkg.sv",
      "tb/gs_traffic_pkg.sv",
      "tb/gs_bench_if.sv",
      "tb/gs_bench_pkg.sv",
      "tb/malabor_gs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,races",
      "+test=one_sender,one_message",
      "+test=forwarding",
      "+test=list_queue",
      "+test=backpressure",
      "+test=unscheduled,resets,abort_resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure +seed=2",
      "+test=holds,errors,failed_senders,aborts",
      "+test=refill_member,rank7_churn,rank7_rotation,rank7_turns,listed_last_grant,rank7_pairs,refill_walk_inserts,regrant_cap,rank7_small_keys,rank7_small_turns,rank7_incast,rank7_incast_wide",
      "+test=last_grants,rank7_crossings",
      "+test=errors,holds,failed_senders,races,latency,abort_resets,aborts,resets,one_message,forwarding,list_queue,backpressure,one_sender,errors,unscheduled,regrant_cap,refill_member,rank7_churn,rank7_pairs,refill_walk_inserts,listed_last_grant"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gs_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/malabor_gs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
