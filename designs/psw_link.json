{
  "top": "psw_link",
  "files": [
    "rtl/common/psw_icg.v",
    "rtl/common/psw_sync.v",
    "rtl/common/psw_reset_sync.v",
    "rtl/link/link_input.v",
    "rtl/link/link_descramble.v",
    "rtl/link/link_crc_window.v",
    "rtl/link/link_delineate.v",
    "rtl/link/link_fifo.v",
    "rtl/link/link_assemble.v",
    "rtl/link/link_output.v",
    "rtl/link/link_monitor.v",
    "rtl/link/psw_link.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "rx_clk",
      "period_ns": 1.20458,
      "target_ns": 1.20458
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psw_link_tb",
    "files": [
      "tb/psw_link_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/link_cells.hex"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=normal",
      "+test=normal +ppm=100",
      "+test=normal +ppm=-100",
      "+test=bad_crc",
      "+test=lane_loss",
      "+test=clock_stop",
      "+test=overflow",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=both_reset",
      "+test=rx_reset_in_core_reset",
      "+test=upset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cells.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/psw_link.func.sdc"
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
