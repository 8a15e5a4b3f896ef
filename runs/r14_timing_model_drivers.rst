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
the block. Its models are made again by the next ``make signoff`` from a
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

What this leaves open
---------------------

- Release 1.0's models carry the assumed driver; a chip that takes them
  should take the models of a later build, or subtract the driver's delay
  at each corner from the clock tree and clock-to-output arcs.
- The models of dc2d8dd have been made on the example design only; their
  read-back (``make check-views``) on the block waits for the next full
  build.
