{
  "top": "jenc",
  "files": [
    "rtl/jenc_pkg.sv",
    "rtl/jenc_ram_256x128.sv",
    "rtl/jenc_ram_256x64.sv",
    "rtl/jenc_regfile_128x64.sv",
    "rtl/jenc_lane_inbuf.sv",
    "rtl/jenc_stager.sv",
    "rtl/jenc_scanner.sv",
    "rtl/jenc_huffman.sv",
    "rtl/jenc_packer.sv",
    "rtl/jenc_coder.sv",
    "rtl/jenc_lane_banks.sv",
    "rtl/jenc_lane.sv",
    "rtl/jenc_clock_gate.sv",
    "rtl/jenc_sync.sv",
    "rtl/jenc_clamp.sv",
    "rtl/jenc_gate_hold.sv",
    "rtl/jenc_repeater.sv",
    "rtl/jenc_lane_boundary.sv",
    "rtl/jenc_distributor.sv",
    "rtl/jenc_stuffer.sv",
    "rtl/jenc_gated_ram_256x64.sv",
    "rtl/jenc_out_fifo.sv",
    "rtl/jenc_merger.sv",
    "rtl/jenc_regs.sv",
    "rtl/jenc_cfg_port.sv",
    "rtl/jenc_power_ctrl.sv",
    "rtl/jenc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_enc",
      "period_ns": 0.908,
      "target_ns": 0.908
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "enc_rst_n",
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
    "top": "jenc_tb",
    "files": [
      "tb/jenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=backpressure",
      "+test=tables",
      "+test=edge",
      "+test=frames",
      "+test=framing",
      "+test=reset_enc",
      "+test=reset_cfg",
      "+test=reset_min",
      "+test=power",
      "+test=power_race,power_loss,empty_end,reset_held"
    ]
  },
  "spec": null,
  "model": "model/jenc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "jenc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jenc/setup.tcl",
    "sdc": [
      "constraints/jenc/func.sdc"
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
