{
  "top": "wsb_slice",
  "files": [
    "rtl/wsb_pkg.sv",
    "rtl/wsb_slice.sv",
    "rtl/wsb_slice_clear.sv",
    "rtl/wsb_slice_decision.sv",
    "rtl/wsb_slice_first.sv",
    "rtl/wsb_slice_hold.sv",
    "rtl/wsb_slice_output.sv",
    "rtl/wsb_slice_pipeline.sv",
    "rtl/wsb_slice_queue.sv",
    "rtl/wsb_slice_registers.sv",
    "rtl/wsb_slice_tracker.sv",
    "rtl/wsb_ram_table.sv",
    "rtl/wsb_ram_hold.sv",
    "rtl/wsb_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wagga_sb_tb",
    "files": [
      "rtl/wagga_sb.sv",
      "rtl/wsb_channel_port.sv",
      "rtl/wsb_data_crossbar.sv",
      "rtl/wsb_plane_buffer.sv",
      "rtl/wsb_plane_ingress.sv",
      "rtl/wsb_queue.sv",
      "rtl/wsb_ram_plane.sv",
      "rtl/wsb_register_block.sv",
      "rtl/wsb_reset_stage.sv",
      "rtl/wsb_reset_sync.sv",
      "rtl/wsb_response_router.sv",
      "rtl/wsb_round_robin.sv",
      "rtl/models/fakeram7_256x256.sv",
      "rtl/models/fakeregfile_128x64.sv",
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/models/ICGx1_ASAP7_75t_R.sv",
      "tb/wsb_tb_pkg.sv",
      "tb/wagga_sb_tb.sv",
      "tb/wsb_tb_ahb.sv",
      "tb/wsb_tb_channel.sv",
      "tb/wsb_tb_plane.sv",
      "tb/wsb_tb_scoreboard.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=reorder",
      "+test=head",
      "+test=full",
      "+test=wrap",
      "+test=credits",
      "+test=regs",
      "+test=reset +seed=3",
      "+test=timeout",
      "+test=window +seed=11",
      "+test=stray_ack_hold_free"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/slice.rst",
  "model": "model/wsb_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wsb_slice/config.mk",
    "sdc": [
      "constraints/wsb_slice.sdc"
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
