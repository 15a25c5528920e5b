{
  "top": "obmc",
  "files": [
    "rtl/obmc_sram_256x64.v",
    "rtl/obmc_clock_gate.v",
    "rtl/obmc_sync.v",
    "rtl/obmc_reset_sync.v",
    "rtl/obmc_part_fill.v",
    "rtl/obmc_part_hlane.v",
    "rtl/obmc_part_hstore.v",
    "rtl/obmc_part_lanes.v",
    "rtl/obmc_part_outbuf.v",
    "rtl/obmc_part_readpath.v",
    "rtl/obmc_part_reqchain.v",
    "rtl/obmc_part_ring.v",
    "rtl/obmc_part_sched.v",
    "rtl/obmc_part_skid.v",
    "rtl/obmc_part_vecin.v",
    "rtl/obmc_part_vlane.v",
    "rtl/obmc_part_winparam.v",
    "rtl/obmc_part.v",
    "rtl/obmc_distrib.v",
    "rtl/obmc_fetch.v",
    "rtl/obmc_fetch_area.v",
    "rtl/obmc_fetch_table.v",
    "rtl/obmc_intake.v",
    "rtl/obmc_intake_median.v",
    "rtl/obmc_merge.v",
    "rtl/obmc_ring.v",
    "rtl/obmc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "obmc_tb",
    "files": [
      "tb/obmc_tb_pkg.sv",
      "tb/obmc_tb_ring_master.sv",
      "tb/obmc_tb_axi_memory.sv",
      "tb/obmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=pan +test=narrow",
      "+case=crowd +test=frames",
      "+case=edges +test=frames",
      "+case=twoframes +test=frames",
      "+case=collide +test=frames +stall=2 +pause=1500",
      "+case=burst +test=frames",
      "+case=error +test=error",
      "+case=shear +test=frames +gap=200 +stall=2 +then=split",
      "+case=still +test=registers",
      "+case=still +test=clk_reset",
      "+case=far +test=ring_reset",
      "+case=wide +test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/obmc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "obmc_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/obmc.sdc",
      "constraints/obmc_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
