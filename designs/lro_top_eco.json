{
  "top": "lro_top",
  "files": [
    "build/eco/src/rtl/common/lro_pkg.sv",
    "build/eco/src/rtl/common/lro_clock_gate.sv",
    "build/eco/src/rtl/common/lro_counter_snapshot.sv",
    "build/eco/src/rtl/common/lro_reset_sync.sv",
    "build/eco/src/rtl/common/lro_ring_node.sv",
    "build/eco/src/rtl/common/lro_sync.sv",
    "build/eco/src/rtl/mem/lro_ram_256x64.sv",
    "build/eco/src/rtl/mem/lro_ram_64x256.sv",
    "build/eco/src/rtl/mem/lro_regfile_32x46.sv",
    "build/eco/src/rtl/slice/lro_builder.sv",
    "build/eco/src/rtl/slice/lro_seg_fifo.sv",
    "build/eco/src/rtl/slice/lro_slice.sv",
    "build/eco/src/rtl/slice/lro_slice_output.sv",
    "build/eco/src/rtl/slice/lro_slice_regs.sv",
    "build/eco/src/rtl/slice/lro_slot_store.sv",
    "build/eco/src/rtl/slice/lro_window_tracker.sv",
    "build/eco/src/rtl/slice/lro_wt_age_scanner.sv",
    "build/eco/src/rtl/slice/lro_wt_binder.sv",
    "build/eco/src/rtl/slice/lro_wt_flow_cache.sv",
    "build/eco/src/rtl/slice/lro_wt_free_list.sv",
    "build/eco/src/rtl/slice/lro_wt_merge.sv",
    "build/eco/src/rtl/slice/lro_wt_slot_divider.sv",
    "build/eco/src/rtl/slice/lro_wt_view_patch.sv",
    "build/eco/src/rtl/top/lro_dma_output.sv",
    "build/eco/src/rtl/top/lro_merge_stage.sv",
    "build/eco/src/rtl/top/lro_segment_spine.sv",
    "build/eco/src/rtl/top/lro_top.sv",
    "build/eco/src/rtl/top/lro_top_input.sv",
    "build/eco/src/rtl/top/lro_top_regs.sv",
    "build/eco/src/rtl/top/lro_top_reset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lro_tb",
    "files": [
      "build/eco/src/tb/lro_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=flows",
      "+test=order",
      "+test=output",
      "+test=timeout",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=mixed",
      "+test=empty_flush",
      "+test=handover"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lro_ref.py",
  "macros": [
    {
      "name": "lro_slice"
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "build/eco/src/rtl/macro_models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "build/eco/src/rtl/macro_models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "build/eco/src/rtl/macro_models/fakeregfile_32x46.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lro_top/setup.tcl",
    "sdc": [
      "constraints/lro_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
