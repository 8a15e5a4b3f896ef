R14: timing models without the driving cells
=============================================

The hand-off timing models of release 1.0 (run S9) were written by
``write_timing_model`` with the functional SDC as ``make views`` writes it,
which keeps the mode's ``set_driving_cell -lib_cell sg13g2_buf_4 -pin X``
on every input, ``clk`` and ``ring_clk`` among them. The model maker counts
the clock port's driver into the clock tree delay and into every arc timed
from the clock, so a chip timer that drives the pin with its own cells
counts a driver twice: the block's clock-to-output reads later than it is,
and hold at the chip's registers after the block's outputs reads better
than it is.

From dc2d8dd, ``scripts/views_model.tcl`` writes each corner's model from
the functional SDC less its ``set_driving_cell`` commands (a command
continued over lines ending in a backslash is taken whole), and writes the
timer's constraints back to check that no driving cell is left; one that is
left stops the run with a FAIL line. The view SDCs keep their driving cells,
as the mode's context.

The release's final database is not on hand, so the change has not run on
the block's final database; run V2 below measures its effect on the block at
the clock tree stage. Its models are made again by the next ``make signoff`` from a
clean checkout (about nine and a half hours from synthesis, run record R12).

Run V1
------

V1 runs the model writer of dc2d8dd and that of release 1.0 on the flow
scripts' example design ``gcd`` for the kit (made by the stock flow on
this machine at four threads, outside the repository), at the slow corner on its routed SPEF, from one functional
SDC written by ``write_sdc`` with ``sg13g2_buf_4`` driving all 36 inputs
and propagated clocks. The script and the example design's build are not
committed: they stand outside the project's own flow.

- dc2d8dd's writer: ``model constraints: 36 set_driving_cell commands ...
  left out``; the model then differs from release 1.0's as below (new less
  old, ns, over every value of each table):

  ===================  ===============  ======  ===================
  arc                  table            values  change
  ===================  ===============  ======  ===================
  max_clock_tree_path  cell_rise        1       -0.0572
  max_clock_tree_path  cell_fall        1       -0.0462
  min_clock_tree_path  cell_rise        1       -0.0573
  min_clock_tree_path  cell_fall        1       -0.0462
  rising_edge          cell_rise/fall   252     -0.0573
  rising_edge          transitions      252     0
  setup_rising         rise/fall        70      +0.0231 to +0.0385
  hold_rising          rise/fall        70      -0.0385 to -0.0231
  ===================  ===============  ======  ===================

  On the example design, then, release 1.0's way of writing the model puts
  57 ps of assumed driver into the clock's insertion delay and every
  clock-to-output arc at slow. The size on this block, whose ``clk`` port
  drives the root of a 4 ns tree, was not measured.
- A single driving cell written over two lines (each ``set_driving_cell``
  and ``set_input_delay`` split before its port list) gave the same 36
  removals and a model byte for byte the same.
- ``make views-model-bad`` on the same database (``VIEWS_DIR``, ``VIEWS_DB``
  and ``VIEWS_SPEF_SLOW`` given on the command line) appends a loop that
  sets the drivers again, which the filter keeps; the model writer stopped
  with ``FAIL: the constraints read for the slow_1p08V_125C model still set
  a driving cell: set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} ...
  [get_ports {clk}]``, and the target passed.

Run V2: the block at its clock tree stage
-----------------------------------------

V2 measures the same on the block. The database is the clock tree stage's,
made by ``make cts`` in a fresh clone of release 1.0 after its CI run had
built it up to global placement; its tree report reads setup +0.002 ns and
hold +0.075 ns at slow, +2.029 ns and +0.025 ns at fast, as C5's does.
``scripts/model_driver_delta.tcl`` (e028fcb) writes the model at slow and at
fast on the flow's fitted wire RC (``estimate_parasitics -placement``), once
with the functional SDC as the flow reads it and once with that SDC written
back less its 74 ``set_driving_cell`` commands. Change without the drivers,
ns, over every value of each table:

============================  ===================  ===================
arcs                          slow                 fast
============================  ===================  ===================
clk insertion (rise)          -0.401 to -0.427     -0.119 to -0.127
clk insertion (fall)          -0.342 to -0.364     -0.097 to -0.104
clk to output                 -0.401               -0.119
clk setup at the inputs       +0.374 to +0.382     +0.111 to +0.114
clk hold at the inputs        -0.382 to -0.374     -0.114 to -0.111
ring_clk insertion            -0.117 to -0.139     -0.036 to -0.044
ring_clk to output            -0.139               -0.044
ring_clk setup and hold       +/-0.045 to 0.119    +/-0.017 to 0.038
============================  ===================  ===================

The driver counts for so much on ``clk`` because the pin carries 0.25 pF:
0.22 pF of wire runs 1.1 mm from the pin on the north edge, at (1310,
1772) um, to the register tree's root buffer near the core's middle, at
(1328, 671) um, with the strips' root buffer beside the pin as the other
load (``report_net`` on the same database). ``ring_clk`` carries 0.06 pF.
Without the drivers the model's ``clk`` insertion at slow is 2.938 to 4.018
ns (rise; the low end is the strips' tree), against 3.366 to 4.419 ns with
them; at fast, 1.193 to 1.787 ns against 1.320 to 1.906 ns. The register
insertion delays of the integration notes, from the clock tree check and
sign-off, are timed with the same assumed driver and so hold it too.

These are clock tree stage figures on estimated parasitics; the routed
figures wait for the next full build. The script's guards were seen to
fail on the same database: at corner ``typ``, for which
``flow/layer_rc.tcl`` fits no RC (``FAIL: flow/layer_rc.tcl gives no RC for
corner typ``), and given as its written SDC one that already lacks the
driving cells (``FAIL: ... sets no driving cell to leave out``), each with
exit status 1.

What this leaves open
---------------------

- Release 1.0's models carry the assumed driver, on this block about
  0.40 ns of ``clk``'s insertion and clock-to-output at slow and 0.12 ns at
  fast (V2); a chip that takes them should take the models of a later
  build, or subtract the driver's delay at each corner from the clock tree
  and clock-to-output arcs and shift the input constraints to match.
- ``clk`` reaches the register tree's root through 1.1 mm of unbuffered
  wire (0.25 pF at the pin). The chip's driver sees that load; a root
  buffer beside the pin would take it off, at the cost of a new tree.
- The models of dc2d8dd have been made on the example design only; their
  read-back (``make check-views``) on the block waits for the next full
  build.
