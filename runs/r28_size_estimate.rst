Size against the estimate
=========================

The limits now give the block's size as the requirements' estimate of about 33,000 placed cells, in place of the cells setting of 200,000 that releases 1.0 to 2.0 were judged against. The size check allows 1.5 times the setting, 49,500 cells, and counts the synthesized netlist without buffers and ties.

The layout flow rebuilt the base from commit 48ced83, whose RTL and layout scripts are those of run r25, and the size check ran alone on its netlist::

  OPEN  size         1 of 2 items passed, 28 s
          fail cells: 98000 cells (at most 49500), buffers and ties aside; 33000 planned [open: ...]
  figures: synth_cells=1.0362e+05

The netlist has 103,621 cells, 3.1 times the estimate. The read scheduler keeps its per-path records in flip-flops, which gives 60,099 of the 104,059 cells of the synthesis that keeps the units apart (Specification, section Outline). No area work was done. The miss is listed as pending item ``path_selector*:size``, so no revision can give SIGNOFF PASS while it stands. No other check was run.
