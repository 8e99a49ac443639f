{
  "top": "scdma_chan",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/chip_ram.v",
    "rtl/lib/decision_ram.v",
    "rtl/chan/chan_regs.v",
    "rtl/chan/chan_writer.v",
    "rtl/chan/chan_write_buffer.v",
    "rtl/chan/chan_frame_queue.v",
    "rtl/chan/chan_sequencer.v",
    "rtl/chan/chan_pass_ctrl.v",
    "rtl/chan/chan_chip_store.v",
    "rtl/chan/chan_streams.v",
    "rtl/chan/chan_lane.v",
    "rtl/chan/chan_drain.v",
    "rtl/chan/dec_slicer.v",
    "rtl/chan/dec_subset.v",
    "rtl/chan/dec_input.v",
    "rtl/chan/dec_branch.v",
    "rtl/chan/dec_acs.v",
    "rtl/chan/dec_traceback.v",
    "rtl/chan/dec_packer.v",
    "rtl/chan/dec_output.v",
    "rtl/chan/dec_unit.v",
    "rtl/chan/scdma_chan.v"
  ],
  "inc": [
    "rtl/include"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scdma_tb",
    "files": [
      "rtl/lib/sync_2ff.v",
      "rtl/lib/reset_sync.v",
      "rtl/top/scdma_relay.v",
      "rtl/top/scdma_dec_station.v",
      "rtl/top/scdma_mac_arbiter.v",
      "rtl/top/scdma_chip_feed.v",
      "rtl/top/scdma_frame_timing.v",
      "rtl/top/scdma_band_column.v",
      "rtl/top/scdma_bridge_fabric.v",
      "rtl/top/scdma_bridge_core.v",
      "rtl/top/scdma_top.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/scdma_tb.sv"
    ],
    "inc": [
      "rtl/include"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload",
      "+test=modulations",
      "+test=c2k13",
      "+test=same_config",
      "+test=backpressure +seed=1",
      "+test=ready_low",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=first_cycle",
      "+test=unused_codes",
      "+test=registers",
      "+test=drops"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scdma_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scdma_chan.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
