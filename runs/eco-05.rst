eco-05 (a trial, not landed): the mapped patch rebuilt on the base's own nets
=============================================================================

eco-04 (runs/eco-04.rst) is the late change as landed in release 1.1: 479 gates and 23 restart
flops, 1.9 times the change's own cost of 249 gates (``make eco-cost``, runs/eco-03.rst). Its record
gives the cause: the patch builds again, in each context, sub-terms that the base's synthesis has
merged into its own gates (the state decodes, the fill's context decode and end, guest_size 2 MB).
eco-05 is the third attempt at that target. It asks whether the base holds those sub-terms anywhere
after all, under any name and in any polarity, and rebuilds the patch on them. It does not land:
the patch comes out one gate smaller. The landed ECO stays eco-04, and release 1.1 is unchanged.

Every figure below comes from commit f6c9309 (``flow/eco_rectify.py`` with the option used here) on
route-06, with the base's final netlist and DEF and the ECO and probe syntheses of the eco-04 build.
The ECO stage does not use the option: run again through ``make`` at f6c9309, the rectifier wrote
eco-04's ``eco_patch.tcl``, ``eco_points.txt``, ``eco_cells.txt`` and ``eco_removed.toml`` byte for
byte. runs/runs.csv has the trial as row eco-05 (stage ``rectify-trial``, no layout figures).

What it tried
-------------

``flow/eco_rectify.py --resub UM`` runs after the patch's gates are mapped onto the kit's cells and
the inverters on base nets are replaced by the base's complements (eco-04's steps). For every cell
of the mapped block, with the cells that feed only it (its fanout-free cone), it looks for:

- a net that carries the cell's function (the cell's cone then goes), or its complement (the cone
  becomes one inverter); or
- two nets that give the function through one AND2, OR2, NAND2 or NOR2 (the cone becomes that cell).

The nets searched are every logic or register net of the base whose driver lies within UM um of
the mean of the cone's inputs' drivers, outside the patch's fanout (no loop) and not driven by the
patch, and the block's own nets outside the cone and its fanout. Candidates are found by 4,096-bit
simulation signatures and taken only where SAT proves them equal with the whole patch in place; rounds
repeat until none is taken, four at most (the runs below stopped after one or two). The closing proof against the ECO netlist at every register, clock-gate
and macro input is unchanged.

Runs
----

=========================================== ========= ========== ============ ========== ==========
Run (commit f6c9309)                        Contexts  Reach      Nets a cell  Candidates Proved
                                                                 on average   (sim.)     and taken
=========================================== ========= ========== ============ ========== ==========
``--resub 40 --resub-control``              0, 1      40 um      4,928        10         10
``--resub 400``                             0, 1      400 um     20,023       1          0
``--resub 40``                              all 23    40 um      9,571        26         1
=========================================== ========= ========== ============ ========== ==========

- The control keeps the inverters on base nets that eco-04's step drops, so that the search must
  find their complements itself. On contexts 0 and 1 it found 10 of the 11 that eco-04's step
  finds at any distance, and took them: the search finds nets that are there.
- With the reach widened to 400 um, more than the die's width, the 85 cells of
  contexts 0 and 1 met one candidate by simulation, and SAT refuted it.
- On the whole patch at 40 um, 473 cells were tried. Of 26 candidates by simulation, SAT proved one:
  a cone of two cells became one AND2 on two base nets. Rectifier's output::

      eco_rectify: resubstitution round 1: 473 cells tried against 9571 nets each on average
          (base nets within 40 um and the block's own); 26 candidates by simulation
      eco_rectify: resubstitution round 1: 1 of 26 candidates proved, 1 taken; block now 478 cells
      eco_rectify: resubstitution removed 2 cells of the mapped block and added 1
      eco_rectify: 478 gates (11 of them on spares) and 23 flops; 23 drivers and 172 pins moved to
          new nets; 11 cells removed

The patch would be 478 gates against eco-04's 479. No layout was built from it, since one gate less
changes none of eco-04's findings; the ECO stage, sign-off and release were not run on it.

What it shows
-------------

The base holds none of the patch's sub-terms, alone or in pairs through one two-input cell. What
the patch builds is therefore not a choice of the mapping but the change's own logic, written in
the nets the base has. Per context that is, by a count from the change's terms (not a run):

=============================================== ============================================ =======
Term                                            On the base's nets                           Cells
=============================================== ============================================ =======
Finish request gated by ~restart                the request's net and the flop's QN          1
guest_2mb                                       final_page, gsize[1:0], state[2:0]           3 to 4
Keep mask [20:12] or guest_2mb                  at the point found                           1
final_page cleared in S_TABLE                   the root enable                              1
Hold term of killed                             QN, pend                                     1
Kill term, restart & ~kill_gpa                  QN, kill_gpa                                 1 to 2
Restart arm of state[1] and state[2]            QN, pend                                     2
Restart arm of state[0]                         rst, QN, pend, finish grant, the fill's end  4 to 5
                                                (fill_done, done_ctx[4:0], state[2:0])
Restart flop's next state                       rst, kill_here, kill_gpa, guest_2mb, pend    3
The restart flop's true output                  one inverter on QN                           1
=============================================== ============================================ =======

That is 18 to 21 cells a context, which is what eco-04 has (19 to 23, runs/eco-04.rst). The 10.8
gates a context of ``make eco-cost`` come from synthesizing the walk contexts afresh, where the state
and fill decodes are shared with the base's own logic. A patch on route-06 that the equivalence check
proves register by register cannot share them, since the base's synthesis kept no net of them.
Replacing a base gate by one that absorbs a point's term swaps one cell for another, so the patch
adds as many cells; where the term is a single gate, that gate goes into the replacement too. That
saves at most one cell at each such point, some six a context, which would leave the patch near 340
gates, still above the target. It was not built.

Result
------

The target, a patch within the change's measured cost plus repair buffers, is missed after three
attempts: eco-03 (1,343 two-input gates), eco-04 (479, mapped for area, landed) and eco-05 (478, this
trial). The best landed figure is eco-04's, 479 gates and 23 flops. Its cause is that the base has
no net of the sub-terms that the change reads (shown here). Meeting the target would need a base
whose synthesis kept those nets, or a patch that re-synthesizes the contexts' state logic, which
would not be a small ECO.
