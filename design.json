{
  "top": "dscd",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/stream_fifo.sv",
    "rtl/chunk_parser.sv",
    "rtl/substream_demux.sv",
    "rtl/vlc_unit.sv",
    "rtl/rate_control.sv",
    "rtl/color_history.sv",
    "rtl/line_window.sv",
    "rtl/reconstruction.sv",
    "rtl/inverse_transform.sv",
    "rtl/slice_decoder.sv",
    "rtl/scaler_lane.sv",
    "rtl/scaler.sv",
    "rtl/mosaic_packer.sv",
    "rtl/burst_reader.sv",
    "rtl/mosaic_writer.sv",
    "rtl/axi_write_master.sv",
    "rtl/ring_node.sv",
    "rtl/config_registers.sv",
    "rtl/clock_control.sv",
    "rtl/dscd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.698,
      "target_ns": 12.698
    },
    {
      "port": "clk_rx",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_mem",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dscd_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/clock_monitor.sv",
      "tb/pin_edges.sv",
      "tb/power_up_checker.sv",
      "tb/reset_monitor.sv",
      "tb/stream_source.sv",
      "tb/axi_memory.sv",
      "tb/axi_write_checker.sv",
      "tb/ring_master.sv",
      "tb/ring_model_node.sv",
      "tb/ring_node_checker.sv",
      "tb/dscd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_rx +seed=4",
      "+test=reset_mem +seed=5",
      "+test=reset_cfg +seed=6",
      "+test=reset_all +seed=7",
      "+test=ring +seed=8",
      "+test=axi_backpressure +seed=9",
      "+test=rebind +seed=10",
      "+test=malformed +seed=11",
      "+test=lines +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dscd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VESA Display Stream Compression (DSC) Standard, version 1.2"
    ]
  }
}
