{
  "top": "whf_top",
  "files": [
    "rtl/whf_clock_gate.v",
    "rtl/whf_reset_sync.v",
    "rtl/whf_pedestal.v",
    "rtl/whf_hit_finder.v",
    "rtl/whf_wire_channel.v",
    "rtl/whf_record_fifo.v",
    "rtl/whf_merger.v",
    "rtl/whf_hitfind.v",
    "rtl/whf_sram_256x32.v",
    "rtl/whf_bank.v",
    "rtl/whf_input_buffer.v",
    "rtl/whf_crossbar.v",
    "rtl/whf_segment_compare.v",
    "rtl/whf_segment_fifo.v",
    "rtl/whf_segment_builder.v",
    "rtl/whf_timebase.v",
    "rtl/whf_fcmd_decoder.v",
    "rtl/whf_l1a_convert.v",
    "rtl/whf_l1a_queue.v",
    "rtl/whf_readout_fifo.v",
    "rtl/whf_readout_scan.v",
    "rtl/whf_readout.v",
    "rtl/whf_top.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.475, "target_ns": 12.475}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "whf_tb",
    "files": ["tb/whf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=nocontention", "+test=workload", "+test=pileup", "+test=pedestal", "+test=times",
                 "+test=quiet", "+test=config", "+test=readout", "+test=conflict", "+test=reset",
                 "+test=limit", "+test=aging"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8", "whf_hitfind"],
  "platform": "sky130hd",
  "flow": {"config": "flow/whf_top/config.mk", "sdc": ["constraints/whf_top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
