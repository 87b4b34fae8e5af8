[
 "+test=workload,join_leave",
 "+test=latency,lone_copy",
 "+test=idle,start_copy,reach_fail,far_delay",
 "+test=offset",
 "+test=midspe_fail",
 "+test=both_failed,late_join",
 "+test=revertive",
 "+test=resets",
 "+test=registers",
 "+test=pointers",
 "+test=switch_busy,overrun_guard",
 "+test=b3_errors,switch_leave"
]