{
  "top": "lnk_port",
  "files": [
    "rtl/lnk_pkg.sv",
    "rtl/lnk_ack_coalesce.sv",
    "rtl/lnk_apb_regs.sv",
    "rtl/lnk_dedup.sv",
    "rtl/lnk_deskew.sv",
    "rtl/lnk_dest_table.sv",
    "rtl/lnk_flit_check.sv",
    "rtl/lnk_icg.sv",
    "rtl/lnk_inject.sv",
    "rtl/lnk_lane_rx.sv",
    "rtl/lnk_lane_sync.sv",
    "rtl/lnk_port.sv",
    "rtl/lnk_release.sv",
    "rtl/lnk_resend.sv",
    "rtl/lnk_reset_sync.sv",
    "rtl/lnk_rx_buffer.sv",
    "rtl/lnk_rx_core.sv",
    "rtl/lnk_sram_256x128.sv",
    "rtl/lnk_sram_256x32.sv",
    "rtl/lnk_sram_256x64.sv",
    "rtl/lnk_sram_64x256.sv",
    "rtl/lnk_sync.sv",
    "rtl/lnk_timer_scan.sv",
    "rtl/lnk_tx_arb.sv",
    "rtl/lnk_tx_core.sv",
    "rtl/lnk_tx_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    },
    {
      "port": "rx_clk0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lnk_port_tb",
    "files": [
      "tb/lnk_tb_pkg.sv",
      "tb/lnk_tb_apb.sv",
      "tb/lnk_tb_fabric.sv",
      "tb/lnk_tb_pod.sv",
      "tb/lnk_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=timeout+deskew_short+deskew_idle +seed=2",
      "+test=paths+two_flit_rate+mixed_rate +seed=3",
      "+test=window+dedup_base +seed=4",
      "+test=stall +seed=5",
      "+test=session+long_head+age_wrap +seed=6",
      "+test=reset_each+ack_before_sync+deskew_tie +seed=7",
      "+test=reset_min +seed=8",
      "+test=faults +seed=9",
      "+test=faults+fail_offer+fail_arm +seed=10",
      "+test=corners +seed=11",
      "+test=edges +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lnk_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lnk_port_func.sdc",
      "constraints/lnk_port_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
