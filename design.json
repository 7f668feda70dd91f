{
  "top": "pkd_top",
  "files": [
    "rtl/pkd_sync.sv",
    "rtl/pkd_reset_sync.sv",
    "rtl/pkd_clock_gate.sv",
    "rtl/pkd_clock_mux.sv",
    "rtl/pkd_sram.sv",
    "rtl/pkd_correct.sv",
    "rtl/pkd_align.sv",
    "rtl/pkd_minmax_tree.sv",
    "rtl/pkd_level.sv",
    "rtl/pkd_pyramid.sv",
    "rtl/pkd_bank_queue.sv",
    "rtl/pkd_bank_router.sv",
    "rtl/pkd_segment_table.sv",
    "rtl/pkd_ring.sv",
    "rtl/pkd_config.sv",
    "rtl/pkd_count_publish.sv",
    "rtl/pkd_count_receive.sv",
    "rtl/pkd_readout.sv",
    "rtl/pkd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_acq",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_rd",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_acq_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pkd_tb",
    "files": [
      "tb/pkd_tb_pkg.sv",
      "tb/sram_model.sv",
      "tb/pkd_tb_read_port.sv",
      "tb/pkd_tb_ring_channel.sv",
      "tb/pkd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=ratio2,ratio4_phase5,ratio8_phase11,ratio16,ratio16_phase3,running",
      "+test=cases +cases=close_triggers,min_spacing,table_full,valid_gaps,long_segment,wrap",
      "+test=triggers",
      "+test=restart",
      "+test=trims",
      "+test=ring",
      "+test=resets",
      "+test=sweep +sweep=transfer",
      "+test=sweep +sweep=clear",
      "+test=xcheck +seed=2",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pkd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pkd_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Barrel Shifter (article)",
      "CS251 Spring 2008, Barrel Shifters (course notes)",
      "A Purely Mux Based High Speed Barrel Shifter Design (IJITMISR, vol. 4, no. 1, 2015)"
    ]
  }
}
