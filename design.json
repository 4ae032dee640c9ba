{
  "top": "aplite_hse",
  "files": [
    "rtl/hse_pkg.sv",
    "rtl/hse_back.sv",
    "rtl/hse_clock_gate.sv",
    "rtl/hse_clock_mux.sv",
    "rtl/hse_cmd_cdc.sv",
    "rtl/hse_conn_table.sv",
    "rtl/hse_counters.sv",
    "rtl/hse_extract.sv",
    "rtl/hse_extract_split.sv",
    "rtl/hse_front.sv",
    "rtl/hse_infra.sv",
    "rtl/hse_ingress.sv",
    "rtl/hse_payload.sv",
    "rtl/hse_regs.sv",
    "rtl/hse_reset_sync.sv",
    "rtl/hse_snapshot_cdc.sv",
    "rtl/hse_sram_2p.sv",
    "rtl/hse_stash_build.sv",
    "rtl/hse_stash_out.sv",
    "rtl/hse_sync.sv",
    "rtl/hse_tracker.sv",
    "rtl/hse_window.sv",
    "rtl/aplite_hse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aplite_hse_tb",
    "files": [
      "tb/hse_ref_model.sv",
      "tb/aplite_hse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=records32 +seed=12",
      "+test=mixed +seed=2",
      "+test=power_up,gaps +seed=3 +power_up_seed=15 +verilator+rand+reset+2 +verilator+seed+15",
      "+test=backpressure,reset_mid_transfer +seed=4 +reset_mid_transfer_seed=14",
      "+test=sameconn +seed=5",
      "+test=ooo +seed=6",
      "+test=regs,error_seen +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ahb +seed=9",
      "+test=reset_both,crossings +seed=10",
      "+test=random,key_split,key_split_stall +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hse_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/aplite_hse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}