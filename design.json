{
 "top": "seg_top",
 "files": [
  "rtl/common/synchronizer.sv",
  "rtl/common/reset_synchronizer.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_forward.sv",
  "rtl/common/cross_fifo.sv",
  "rtl/port/buffer_writer.sv",
  "rtl/port/cell_builder.sv",
  "rtl/port/crc_patch.sv",
  "rtl/port/egress_pipeline.sv",
  "rtl/port/event_counter.sv",
  "rtl/port/frame_aligner.sv",
  "rtl/port/histogram_unit.sv",
  "rtl/port/ingress_channel.sv",
  "rtl/port/link_control.sv",
  "rtl/port/port_clocking.sv",
  "rtl/port/port_egress.sv",
  "rtl/port/port_ingress.sv",
  "rtl/port/port_registers.sv",
  "rtl/port/port_time.sv",
  "rtl/port/prefetch_queue.sv",
  "rtl/port/read_scheduler.sv",
  "rtl/port/release_scheduler.sv",
  "rtl/port/residence_filter.sv",
  "rtl/port/rx_capture.sv",
  "rtl/port/rx_loss_monitor.sv",
  "rtl/port/tx_output.sv",
  "rtl/port/tx_pairing.sv",
  "rtl/port/seg_port.sv",
  "rtl/top/ahb_slave.sv",
  "rtl/top/bank_interface.sv",
  "rtl/top/buffer_ram.sv",
  "rtl/top/fabric_pipeline.sv",
  "rtl/top/histogram_ram.sv",
  "rtl/top/register_pipeline.sv",
  "rtl/top/tod_counter.sv",
  "rtl/top/tod_distribution.sv",
  "rtl/top/seg_top.sv"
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
   "tb/seg_tb_pkg.sv",
   "tb/line_source.sv",
   "tb/fabric_port.sv",
   "tb/tx_checker.sv",
   "tb/ahb_driver.sv",
   "tb/sync_driver.sv",
   "tb/vector_check.sv",
   "tb/seg_tb.sv"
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