{
  "top": "path_selector",
  "files": [
    "rtl/path_selector_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/ingress_port.sv",
    "rtl/lane_pointer_interpreter.sv",
    "rtl/lane_packer.sv",
    "rtl/delay_bank.sv",
    "rtl/context_ram.sv",
    "rtl/read_scheduler.sv",
    "rtl/path_monitor.sv",
    "rtl/egress_formatter.sv",
    "rtl/register_file.sv",
    "rtl/path_selector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 9.433, "target_ns": 9.433},
    {"port": "reg_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "path_selector_tb",
    "files": ["tb/path_selector_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,reset_in_access,delay_without_pair,short_line_defect,same_offset_ndf,commit_at_full_b",
      "+test=join_leave+join_keep,stop_between_spes,stop_all_in_spe,alone_commit_write,stop_all_burst",
      "+test=idle,start_copy,reach_fail,far_delay,switch_reselect,stop_in_spe,pick_turns",
      "+test=offset+midspe_fail,lone_new_pointer,frame_wander",
      "+test=registers+revertive,commit_at_full,stop_all_resume",
      "+test=late_join+latency,overrun_join,reach_burst",
      "+test=both_failed,switch_leave,switch_race,switch_repick,pair_fail_leave,flushed_three_bytes",
      "+test=resets,overrun_rejoin,restart_pick,join_wrap",
      "+test=pointers,invalid_run,scattered_idle,flushed_at_last_place",
      "+test=switch_busy+overrun_guard,overrun_active,pair_fail_leave_6",
      "+test=b3_errors,lone_copy,switch_pending_leave,stop_all_short_fill",
      "+test=defect_between_pairs,pointer_between_pairs,leave_at_own_j1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/path_selector_model.py",
  "macros": ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
