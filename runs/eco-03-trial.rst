eco-03 trial: the late change at its rectification points
==========================================================

Not landed as a layout. This record says what the trial tried, how far it got and what stopped it.
The work it left open was finished in eco-03 (runs/eco-03.rst).
The ECO build is still eco-02 (runs/eco-02.rst), and release 1.0 (commit 6007285) is unchanged.

What was tried
--------------

eco-02 compared the ECO synthesis with the base's register by register and copied whole cones
(5,446 cells added, 3,753 removed). The trial instead puts the change where the RTL changes, in
terms of nets the base's final netlist already has:

- ``flow/eco_probe.py`` copies the frozen RTL with kept wires on the signals the change reads
  (finish request, finish grant, start, the domain table entry's clock-gate enable, has_result,
  kill_here, the match and its parts, guest_2mb's parts). ``make eco-probe`` synthesizes the copy
  with the base's settings, so that each signal's function in terms of registers, macros and ports
  is known. The probe build is never laid out.
- ``flow/eco_rectify.py`` finds the final netlist's nets of those functions by simulation signature
  (4,096 patterns) and a SAT sweep, then, per walk context, searches the cone of each changed
  register's input for the pin where one new gate with the change's term makes that input equal to
  the ECO synthesis, with no other register input changing. Where a pin's gate feeds other logic it
  tries a copy of that gate for the pin alone. The patch is then to be proved against the ECO
  synthesis at every register input it reaches and by simulation at all others, placed in the ECO
  strip beside each context's x, with spares of the strip taking gates of their function.

``make eco-rectify`` runs both. It is not part of the build or of CI.

How far it got
--------------

Run from the working tree that this record lands with, on route-06's final netlist rebuilt by
``make gds`` in this session:

- All 23 finish requests were found by function, one net each, and each is gated at its driver by
  ~restart (one gate a context).
- Context 0: every point was found. The keep mask of guest-physical bits [20:12] is one net
  (``_035757_``, has_result OR the low compare), which takes ``| guest_2mb``; final_page's next state
  takes ``& ~(domain table entry returning)`` at its D pin; killed's hold term takes
  ``& (~restart | pend)`` at the pin that reads killed; the kill term enters at ~killed's pin inside
  kill_here, through a copy of one AND2 that also feeds other logic; the three state bits take the
  restart arm at their D pins, with the finish grant, start and the fill's end in its term, because
  the base has no net below those overrides. Context 0 came to 54 new gates.
- Context 1: the keep mask has two nets in the base; the search found the three pins on has_result
  that must read ``has_result | guest_2mb``. The kill term was found, but no net then carries the
  new kill_here that the restart flop's next state needs, and the run stopped there:
  ``FAIL context 1: no net carries the new kill_here``.

Not done
--------

- Contexts 1 to 22, the whole-patch proof, placement, clocks and scan of the new flops, the layout,
  the equivalence proof, the sign-off and release 1.1.
- 54 gates in context 0 is over the issue's estimate of 15 to 30 a context: the gate mapping uses
  two-input gates and inverters only, and the restart arm's term decodes the fill's context again.
  The change's cost measured on ``ptw_walk`` alone has not been run.
