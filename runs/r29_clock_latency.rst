Clock latency of the port budgets
=================================

The constraints count every port budget from the mean arrival of its clock at the block's registers. The sign-off helper that the functional SDC sources takes the mean over all rising-edge registers of the clock, macros and clock gates aside, and names the register nearest that mean as the reference pin. The Integration notes had described the external delays as measured against the clock at the block pin.

The layout flow rebuilt the base from commit 48ced83, whose RTL and layout scripts are those of run r25, and ``make picture-final`` drew the routed DEF byte for byte as the committed picture of release 2.0, so the layout is the released one. ``make clock-latency`` (``scripts/clock_latency.tcl``) loaded one corner a session with the flow's parasitics of that corner and printed::

  clock latency: slow clk mean 2.376 ns, reference pin u_scheduler.g_path[28].last_bytes_q[4]$_DFFE_PP0P_/CLK
  clock latency: slow reg_clk mean 0.628 ns, reference pin u_register_file.port_address[5]$_DFFE_PP_/CLK
  clock latency: fast clk mean 1.055 ns, reference pin g_lane[3].u_interpreter.g_path[0].pointer_held[8]$_DFF_PP0_/CLK
  clock latency: fast reg_clk mean 0.267 ns, reference pin u_register_file.port_address[6]$_DFFE_PP_/CLK

The Integration notes now give these arrivals and ask the chip to balance the block's registers, at that latency behind the ``clk`` pin, with the registers of the framers and the mapper. The parasitics are the flow's and not the sign-off's own extraction, which was not run here.
