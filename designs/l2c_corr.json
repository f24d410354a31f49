{
  "top": "l2c_corr",
  "files": [
    "rtl/common/l2c_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/rst_handshake.sv",
    "rtl/common/rst_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/tile/carrier_nco.sv",
    "rtl/tile/chan_seq.sv",
    "rtl/tile/code_gen.sv",
    "rtl/tile/corr_array.sv",
    "rtl/tile/corr_column.sv",
    "rtl/tile/corr_tile.sv",
    "rtl/tile/dump_unit.sv",
    "rtl/tile/replay_in.sv",
    "rtl/tile/replica_gen.sv",
    "rtl/tile/rotator.sv",
    "rtl/tile/tile_if.sv",
    "rtl/top/aid_in.sv",
    "rtl/top/buf_writer.sv",
    "rtl/top/cmd_arbiter.sv",
    "rtl/top/evt_router.sv",
    "rtl/top/l2c_corr.sv",
    "rtl/top/loop_cordic.sv",
    "rtl/top/loop_divider.sv",
    "rtl/top/loop_engine.sv",
    "rtl/top/loop_multiplier.sv",
    "rtl/top/meas_out.sv",
    "rtl/top/reg_bus.sv",
    "rtl/top/replay_ctrl.sv",
    "rtl/top/ring_if.sv",
    "rtl/top/sample_buffer.sv",
    "rtl/top/smp_front.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_smp",
      "period_ns": 61.095,
      "target_ns": 61.095
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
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
    "top": "l2c_tb",
    "files": [
      "tb/l2c_ref_pkg.sv",
      "tb/l2c_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model_acq",
      "+test=model_trk",
      "+test=codes",
      "+test=acquire",
      "+test=track",
      "+test=resets",
      "+test=meas_stall",
      "+test=aid_burst",
      "+test=back_to_back",
      "+test=stale",
      "+test=many_tracks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/l2c_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeram_256x64",
    "corr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/l2c_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "hypothesis_ms_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design & Realization of a Low Power DSP Architecture for GPS Receivers (E. Firouzi), sections 2.10 to 2.12 and 4.6",
      "IS-GPS-200, Table 3-IIa"
    ]
  }
}
