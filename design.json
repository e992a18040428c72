{
  "top": "cfu",
  "files": [
    "rtl/cfu_sync.sv",
    "rtl/cfu_regs_core.sv",
    "rtl/cfu_reset_sync.sv",
    "rtl/cfu_clock_gate.sv",
    "rtl/cfu_clock_mux.sv",
    "rtl/cfu_wbuf_ram.sv",
    "rtl/cfu_repack_ram.sv",
    "rtl/cfu_rx.sv",
    "rtl/cfu_flit_decoder.sv",
    "rtl/cfu_wr_spine.sv",
    "rtl/cfu_cmd_xbar.sv",
    "rtl/cfu_cmd_queue.sv",
    "rtl/cfu_wbuf_arbiter.sv",
    "rtl/cfu_wr_port.sv",
    "rtl/cfu_inbound.sv",
    "rtl/cfu_rd_port.sv",
    "rtl/cfu_ret_xbar.sv",
    "rtl/cfu_repack.sv",
    "rtl/cfu_flit_packer.sv",
    "rtl/cfu_outbound.sv",
    "rtl/cfu_regs.sv",
    "rtl/cfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cfu_tb",
    "files": ["tb/cfu_ref_model.sv", "tb/cfu_tb_traffic.sv", "tb/cfu_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=latency +seed=3",
      "+test=core_reset +seed=4",
      "+test=reg_reset +seed=5",
      "+test=malformed +seed=6 +saturate=1",
      "+test=backpressure +seed=7",
      "+test=cmd_hold +seed=8",
      "+test=registers +seed=9",
      "+test=random +seed=10 +credit_wait=0",
      "+test=repack_full +seed=11",
      "+test=core_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cfu_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/cfu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
