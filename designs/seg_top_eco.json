{
 "top": "seg_top",
 "files": [
  "build/seg_top_eco/src/rtl/common/synchronizer.sv",
  "build/seg_top_eco/src/rtl/common/reset_synchronizer.sv",
  "build/seg_top_eco/src/rtl/common/clock_gate.sv",
  "build/seg_top_eco/src/rtl/common/clock_forward.sv",
  "build/seg_top_eco/src/rtl/common/cross_fifo.sv",
  "build/seg_top_eco/src/rtl/port/buffer_writer.sv",
  "build/seg_top_eco/src/rtl/port/cell_builder.sv",
  "build/seg_top_eco/src/rtl/port/crc_patch.sv",
  "build/seg_top_eco/src/rtl/port/egress_pipeline.sv",
  "build/seg_top_eco/src/rtl/port/event_counter.sv",
  "build/seg_top_eco/src/rtl/port/frame_aligner.sv",
  "build/seg_top_eco/src/rtl/port/histogram_unit.sv",
  "build/seg_top_eco/src/rtl/port/ingress_channel.sv",
  "build/seg_top_eco/src/rtl/port/link_control.sv",
  "build/seg_top_eco/src/rtl/port/port_clocking.sv",
  "build/seg_top_eco/src/rtl/port/port_egress.sv",
  "build/seg_top_eco/src/rtl/port/port_ingress.sv",
  "build/seg_top_eco/src/rtl/port/port_registers.sv",
  "build/seg_top_eco/src/rtl/port/port_time.sv",
  "build/seg_top_eco/src/rtl/port/prefetch_queue.sv",
  "build/seg_top_eco/src/rtl/port/read_scheduler.sv",
  "build/seg_top_eco/src/rtl/port/release_scheduler.sv",
  "build/seg_top_eco/src/rtl/port/residence_filter.sv",
  "build/seg_top_eco/src/rtl/port/rx_capture.sv",
  "build/seg_top_eco/src/rtl/port/rx_loss_monitor.sv",
  "build/seg_top_eco/src/rtl/port/tx_output.sv",
  "build/seg_top_eco/src/rtl/port/tx_pairing.sv",
  "build/seg_top_eco/src/rtl/port/seg_port.sv",
  "build/seg_top_eco/src/rtl/top/ahb_slave.sv",
  "build/seg_top_eco/src/rtl/top/bank_interface.sv",
  "build/seg_top_eco/src/rtl/top/buffer_ram.sv",
  "build/seg_top_eco/src/rtl/top/fabric_pipeline.sv",
  "build/seg_top_eco/src/rtl/top/histogram_ram.sv",
  "build/seg_top_eco/src/rtl/top/register_pipeline.sv",
  "build/seg_top_eco/src/rtl/top/tod_counter.sv",
  "build/seg_top_eco/src/rtl/top/tod_distribution.sv",
  "build/seg_top_eco/src/rtl/top/seg_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "rx0_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx0_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx1_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx1_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx2_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx2_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx3_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx3_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx4_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx4_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx5_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx5_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx6_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx6_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "rx7_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  },
  {
   "port": "tx7_clk",
   "period_ns": 1.2214,
   "target_ns": 1.2214
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx5_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx5_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx6_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx6_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx7_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "tx7_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "seg_tb",
  "files": [
   "build/seg_top_eco/src/tb/seg_tb_pkg.sv",
   "build/seg_top_eco/src/tb/line_source.sv",
   "build/seg_top_eco/src/tb/fabric_port.sv",
   "build/seg_top_eco/src/tb/tx_checker.sv",
   "build/seg_top_eco/src/tb/ahb_driver.sv",
   "build/seg_top_eco/src/tb/sync_driver.sv",
   "build/seg_top_eco/src/tb/vector_check.sv",
   "build/seg_top_eco/src/tb/seg_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ptp",
   "+test=egress",
   "+test=reset_core",
   "+test=reset_rx",
   "+test=reset_tx",
   "+test=reset_fabric",
   "+test=tod",
   "+test=tx_clock +variant=0",
   "+test=tx_clock +variant=1",
   "+test=frame",
   "+test=hist"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/seg_port_model.py",
 "macros": [
  "seg_port",
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/seg_top/config.mk",
  "sdc": [
   "constraints/seg_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_cell",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}