{
  "top": "elazig_nr",
  "files": [
    "rtl/common/nr_pkg.sv",
    "rtl/common/nr_sync.sv",
    "rtl/common/nr_reset_sync.sv",
    "rtl/common/nr_clock_mux.sv",
    "rtl/common/nr_clock_gate.sv",
    "rtl/common/nr_domain_ram.sv",
    "rtl/common/nr_route_ram.sv",
    "rtl/port/nr_crc32_step.sv",
    "rtl/port/nr_descrambler.sv",
    "rtl/port/nr_scrambler.sv",
    "rtl/port/nr_rx_align.sv",
    "rtl/port/nr_rx_deskew.sv",
    "rtl/port/nr_rx_frame.sv",
    "rtl/port/nr_rx_parser.sv",
    "rtl/port/nr_rx_path.sv",
    "rtl/port/nr_tx_path.sv",
    "rtl/port/nr_fifo_pointer.sv",
    "rtl/port/nr_gray_to_binary.sv",
    "rtl/port/nr_gray_crossing.sv",
    "rtl/port/nr_event_counter.sv",
    "rtl/port/nr_elastic_fifo.sv",
    "rtl/port/nr_rx_fifo.sv",
    "rtl/port/nr_tx_fifo.sv",
    "rtl/port/nr_port_ingress.sv",
    "rtl/port/nr_port_regs.sv",
    "rtl/port/nr_port.sv",
    "rtl/top/nr_age_compare.sv",
    "rtl/top/nr_ingress_buffer.sv",
    "rtl/top/nr_domain_queues.sv",
    "rtl/top/nr_write_arbiter.sv",
    "rtl/top/nr_ingress.sv",
    "rtl/top/nr_read_arbiter.sv",
    "rtl/top/nr_route_table.sv",
    "rtl/top/nr_egress_port.sv",
    "rtl/top/nr_egress.sv",
    "rtl/top/nr_cfg_bridge.sv",
    "rtl/top/nr_register_map.sv",
    "rtl/top/elazig_nr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "p0_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p1_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p2_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p3_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p4_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p5_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p6_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "p7_rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.2798
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low"
    },
    {
      "port": "p0_link_rst_n",
      "active": "low"
    },
    {
      "port": "p1_link_rst_n",
      "active": "low"
    },
    {
      "port": "p2_link_rst_n",
      "active": "low"
    },
    {
      "port": "p3_link_rst_n",
      "active": "low"
    },
    {
      "port": "p4_link_rst_n",
      "active": "low"
    },
    {
      "port": "p5_link_rst_n",
      "active": "low"
    },
    {
      "port": "p6_link_rst_n",
      "active": "low"
    },
    {
      "port": "p7_link_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "elazig_nr_tb",
    "files": [
      "tb/nr_tb_cfg.sv",
      "tb/nr_tb_scoreboard.sv",
      "tb/nr_tb_encoder.sv",
      "tb/nr_tb_decoder.sv",
      "tb/elazig_nr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=flood",
      "+test=resets",
      "+test=route_access",
      "+test=lanes",
      "+test=contention",
      "+test=hotspot",
      "+test=fast_partner",
      "+test=retrain",
      "+test=clocks_stopped",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nr_reference.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "nr_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/elazig_nr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
