{
 "top": "permuter",
 "files": [
  "rtl/edp_pkg.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_bus.sv",
  "rtl/reset_sync.sv",
  "rtl/clock_mux.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_forward.sv",
  "rtl/sram_flit128.sv",
  "rtl/sram_flit64.sv",
  "rtl/gray_to_binary.sv",
  "rtl/async_fifo.sv",
  "rtl/crc32_fold.sv",
  "rtl/send_buffer.sv",
  "rtl/recv_fifo.sv",
  "rtl/port_control.sv",
  "rtl/tx_framer.sv",
  "rtl/tx_lane.sv",
  "rtl/rx_lane.sv",
  "rtl/rx_deframer.sv",
  "rtl/link_port.sv",
  "rtl/route_pkg.sv",
  "rtl/gated_register.sv",
  "rtl/popcount.sv",
  "rtl/route_counter.sv",
  "rtl/row_ingress.sv",
  "rtl/packer.sv",
  "rtl/offset_controller.sv",
  "rtl/landing_buffer.sv",
  "rtl/port_monitor.sv",
  "rtl/status_bridge.sv",
  "rtl/ahb_regs.sv",
  "rtl/send_stage.sv",
  "rtl/control_stage.sv",
  "rtl/permuter.sv",
  "rtl/macros/fakeregfile_128x64.v",
  "rtl/macros/fakeregfile_64x64.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "p0_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p0_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p1_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p1_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p2_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p2_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p3_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p3_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p4_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p4_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p5_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p5_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p6_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p6_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "p7_tx_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "p7_rx_fclk",
   "period_ns": 0.9998,
   "target_ns": 0.9998
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "p0_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p1_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p2_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p3_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p4_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p5_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p6_link_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "p7_link_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "permuter_tb",
  "files": [
   "tb/tb_pkg.sv",
   "tb/link_peer.sv",
   "tb/permuter_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=link_rate +peer_ns=5 +seed=2",
   "+test=link_rate +peer_ns=7 +seed=3",
   "+test=mix +seed=4",
   "+test=errors +seed=5",
   "+test=resets +seed=6 +verilator+rand+reset+2",
   "+test=reset_sweep +seed=7",
   "+test=stress +seed=8",
   "+test=mix +seed=9",
   "+test=protocol +seed=10",
   "+test=first_apply +seed=11",
   "+test=failed_batch_end +seed=13"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/edp_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "link_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/permuter/config.mk",
  "sdc": [
   "constraints/permuter.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}