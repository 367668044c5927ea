{
  "top": "maritsa_vaf",
  "files": [
    "rtl/maritsa_vaf.sv",
    "rtl/vaf_addr_gen.sv",
    "rtl/vaf_apb_slave.sv",
    "rtl/vaf_bank_array.sv",
    "rtl/vaf_clock_gate.sv",
    "rtl/vaf_clock_switch.sv",
    "rtl/vaf_coalescer.sv",
    "rtl/vaf_crossbar.sv",
    "rtl/vaf_data_bank.sv",
    "rtl/vaf_desc_table.sv",
    "rtl/vaf_fill.sv",
    "rtl/vaf_l2_port.sv",
    "rtl/vaf_lockup_latch.sv",
    "rtl/vaf_lookup_queue.sv",
    "rtl/vaf_mbist.sv",
    "rtl/vaf_miss_table.sv",
    "rtl/vaf_prefetch.sv",
    "rtl/vaf_queue_ram.sv",
    "rtl/vaf_req_port.sv",
    "rtl/vaf_reset_sync.sv",
    "rtl/vaf_ret_port.sv",
    "rtl/vaf_sync.sv",
    "rtl/vaf_tag_pipe.sv",
    "rtl/vaf_tag_ram.sv",
    "rtl/vaf_tap.sv",
    "rtl/vaf_wrapper.sv",
    "rtl/vaf_wrapper_in_cell.sv",
    "rtl/vaf_wrapper_out_cell.sv"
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
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vaf_tb",
    "files": [
      "model/vaf_model.sv",
      "tb/vaf_bench.sv",
      "tb/vaf_apb_master.sv",
      "tb/vaf_tap_master.sv",
      "tb/vaf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +rounds=2",
      "+test=strides",
      "+test=commit",
      "+test=resets",
      "+test=mbist",
      "+test=mbist_fail +stuck_macro=5",
      "+test=mbist_fail +stuck_macro=10",
      "+test=mbist_fail +stuck_macro=13",
      "+test=wrapper",
      "+test=hazards +flip_macro=9 +flip_time_ns=36000",
      "+test=parity +flip_macro=9 +flip_time_ns=4000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vaf_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
