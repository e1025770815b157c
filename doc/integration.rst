.. ===========================================================================
.. integration.rst : Bobr-CE integration notes for the chip
.. ===========================================================================

==============================
Bobr-CE Integration Notes
==============================

Bobr-CE is delivered as one hard block, ``bobr_ce``, placed in the chip beside
the host-interface block, which fills the notch of its L-shaped outline. These
notes give what the chip needs from the block and what the block needs from the
chip. The ports and their behaviour are specified in the Bobr-CE interface
specification.

1 Outline and Pins
==================

The die is an L whose notch takes a quarter of the bounding box at the
northeast corner. The core side is derived from the trial netlist so that the
base revision starts at 50% utilization (standard-cell area over the core area
less the macro footprints), as set out below.

.. code-block:: text

   core area      A = C^2 x (1 - 0.5^2)         notch of C/2 x C/2
   free area      F = A - 14 x 685.49 x 219.77  = A - 2,109,102 um2
   utilization    U = cell area with scan flops / F = 0.50
   core side      C = sqrt((cell area / U + 2,109,102) / 0.75)

The frozen RTL gives 936,913 um2 of cells with scan flops, so C is
2,304.5 um (2,304.48 um set in the flow). Rounded to the site and row grid, the outline is fixed at RTL
freeze as below, and the final revision keeps it. The measured figures of
each run are kept in the run records.

=====================  ===========  ===========  ==============
Outline                x (um)       y (um)       Area (um2)
=====================  ===========  ===========  ==============
die bounding box       2,324.64     2,328.48     5,412,877.7
core bounding box      2,304.48     2,305.80     5,313,670.0
notch                  1,152.48     1,152.90     1,328,694.2
die (L)                .            .            4,084,183.5
core (L)               .            .            3,984,975.8
core less macros       .            .            1,875,873.9
=====================  ===========  ===========  ==============

The pins are placed by edge, as listed below. Pins are on Metal2 (south edge)
and Metal3 (west and notch edges).

=============================================  ==============================================
Edge                                           Ports
=============================================  ==============================================
south, in a 100 um gap below the interpolator  ``smp_in_*``, ``smp_out_*``
notch inner vertical edge, lower 400 um        ``cmd_*``, ``sts_*``
west, between the macro pairs                  clocks, resets, ``test_mode``, ``scan_*``
=============================================  ==============================================

The final revision keeps every pin where the base placed it. Its flow copies
each pin shape from a database of the base (``PINS_FROM``, by default the
base's final database) instead of placing the pins again, and sign-off holds
its pins, pin order and outline to the base's final database. The table of
every pin with its edge, layer, centre and width is written by
``make pin-table`` from the final databases of both revisions. The final
revision has not been routed, so the table below was written by
``make pin-table FINAL_BUILT=0`` from the base's final database alone (the
clean run of f9ed503), and its column for the final revision is not
filled. The final revision's pins have not been compared with it. The
table is the same, line for line, as one written from the continued run
of ea9bf35.

.. include:: pin_table.rst

2 Clocks and Timing Budgets
===========================

The block's clocks and port budgets are listed below. Input and output delays
are counted from the mean clock arrival at the block's port registers. The
neighbours are taken to drive each input with ``sg13g2_buf_4`` and to load each
output with 20 fF.

===============  ==========  ===============  =================  ==================
Ports            Clock       Period           Input delay (max)  Output delay (max)
===============  ==========  ===============  =================  ==================
``smp_in_*``     core_clk    8.138 ns         3.3 ns             .
``smp_out_*``    core_clk    8.138 ns         .                  3.7 ns
``cmd_*``        host_clk    10.0 ns          4.5 ns             5.0 ns
``sts_*``        host_clk    10.0 ns          4.5 ns             5.0 ns
``scan_*``       test_clk    40.0 ns          shift mode only    shift mode only
===============  ==========  ===============  =================  ==================

Every port other than the three clocks meets a buffer inside the block
(``sg13g2_buf_4``, or a hold delay cell ahead of it), never logic, so its load
and drive do not change with the logic behind it. The clock ports meet the
block's clock selects.

``core_clk`` and ``host_clk`` are asynchronous. ``test_clk`` is used only with
``test_mode`` high. ``test_mode`` and ``scan_en`` must be held low in
functional use. Both resets are asynchronous and must be held low for at least
80 ns with both clocks running.

3 Power
=======

The block's supply pins are TopMetal1 stripes (``VDD`` and ``VSS``) over the
whole core. The chip feeds them from TopMetal2 straps, which run east-west
across the block with one ``VDD`` and one ``VSS`` strap every 200 um. The
block's static drop is judged with the sources at these crossings, and it is
allowed 3% per rail. TopMetal2 belongs to the chip, and no block signal runs
above Metal5.

4 Memories
==========

The block contains 14 two-port SRAM macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``).
Twelve stand along its south and west core edges, placed in facing pairs with
their pin edges towards a channel. The other two lie flat against the notch,
one below it and one west of it along the north edge, with their pins facing
the logic. Pairs that stand back to back are at least 1.8 um
apart, since the bit arrays' NWell reaches the macro's back edge.

The macro's LEF gives its pins no antenna values, so neither the router nor
the sign-off's antenna check can judge the nets that reach them. Every
signal input of a macro therefore has an ``sg13g2_antennanp`` diode placed in
front of its pin, and every gate that a macro output drives has one placed
beside it. The clock pins have none, because the clock tree drives each macro
from a buffer within 30 um of its pins. The test, mask and delay inputs are
constants, each run of up to eight neighbouring pins tied by its own tie cell
in front of those pins. ``A_DLY`` and ``B_DLY`` are tied high, as the macro
datasheet requires.

5 Views
=======

The block is handed to the chip as the views listed below. They are written
by ``make views REVISION=base`` (or ``final``) into ``build/views/REVISION``
from the revision's routed database and the DEF beside it. ``VIEWS_FROM``
names another database, without its extension. Each view is written again
when the content of its inputs changes.

===========================  =============================  ===================================================
File                         Built from                     Method
===========================  =============================  ===================================================
``bobr_ce.gds``              DEF of the final stage         the final stage's GDS rule, copied unchanged
``bobr_ce.lef``              final database                 ``write_abstract_lef``, obstructions redrawn
``bobr_ce.v``                final database                 ``write_verilog``, as for the gate-level runs
``bobr_ce.slow.spef``        final database                 flow extraction, capacitance scaled by 1.12
``bobr_ce.fast.spef``        final database                 flow extraction, capacitance scaled by 0.88
``bobr_ce_slow.lib``         database, slow SPEF, ``func``  ``write_timing_model`` with the slow corner alone
``bobr_ce_fast.lib``         database, fast SPEF, ``func``  ``write_timing_model`` with the fast corner alone
``func.sdc``, ``shift.sdc``  ``constraints/``               copied unchanged
``reports/MODE_CORNER.*``    database, SPEF, mode SDC       slack summary and worst paths, one corner a session
===========================  =============================  ===================================================

5.1 Abstract
------------

A LEF macro is a rectangle, but the block is an L whose notch holds the
host-interface block. OpenROAD's abstract blocks the whole bounding box on
every layer up to TopMetal2, so its obstructions are replaced. Every layer up
to Metal5 is blocked over the L only, and an ``OVERLAP`` shape of the same L
tells the chip's placer which area the block takes. TopMetal1 carries only
the ``VDD`` and ``VSS`` stripes, which are the supply pins, and TopMetal2 is
left to the chip. The signal pins are on Metal2 and Metal3 as placed.

The abstract is checked against its database before it is kept. The size,
every pin shape and layer, the supply pins' use and layer, and the
obstructions of each layer up to Metal5 and of ``OVERLAP`` must match the
die. ``make views-selftest`` must see the check refuse OpenROAD's unedited
abstract and an abstract without ``scan_en``.

5.2 Timing Models and Parasitics
--------------------------------

The Liberty models describe the functional mode. Each corner is written in an
OpenROAD session that loads only that corner's libraries and SPEF. With both
corners loaded, the fast model takes the slow corner's clock-to-output, which
would hide hold misses at the chip. The models are also written from a copy
of ``func.sdc`` without a driving cell on the clock ports, because
``write_timing_model`` counts that cell into every arc. Both effects were
measured on the first pass's database and are given below for
``smp_out_valid`` (clock-to-output, rising, smallest load).

=========================================================  ================
Fast model of ``smp_out_valid``                            Delay (ns)
=========================================================  ================
fast corner alone, no driving cell on the clock ports      2.334
fast corner alone, ``sg13g2_buf_4`` on the clock ports     2.382
both corners loaded, no driving cell on the clock ports    5.767
=========================================================  ================

The SPEF files come from the flow's own extraction (``flow/extract.tcl``).
Cut resistances are taken from the technology LEF, and each corner's
capacitance scale is written into the file's ``C_UNIT``, as sign-off reads
it. The timing reports read these files back, one corner and mode at a time.

5.3 Reports of the Release Run
------------------------------

The base revision's views were written from the final database of the
release run of 6c18bec (``make views REVISION=base`` in a clean clone). The
reports give the worst slack listed below.

=======  ======  ===================  ===================  ===========
Mode     Corner  core_clk setup (ns)  host_clk setup (ns)  Hold (ns)
=======  ======  ===================  ===================  ===========
func     slow    -1.671               -4.773               -0.125
func     fast    +3.132               +2.538               -0.177
shift    slow    +23.285 (test_clk)   .                    -0.595
shift    fast    +27.284 (test_clk)   .                    -0.177
=======  ======  ===================  ===================  ===========

The mean clock arrival at the registers, which the chip's tree must allow
for, is given below for the same database in functional mode (flow tree
report, registers only).

==========  =======================  =======================
Clock       Slow corner (ns)         Fast corner (ns)
==========  =======================  =======================
core_clk    4.295 (3.981 to 5.258)   1.824 (1.683 to 2.304)
host_clk    4.714 (4.603 to 5.164)   1.910 (1.847 to 2.136)
==========  =======================  =======================

5.3.1 Views of the Run of 2c7b5a1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The base revision's views were written again from the final database of a
clean clone of 2c7b5a1 (the stages up to the shift-mode touch-up built at
9048649, whose scripts for them are the same), with the touch-up round of
the Closure of Both Revisions, Fifth Round. Hold now has margin in both
modes at both corners; setup at slow does not.

=======  ======  ===================  ===================  ===========
Mode     Corner  core_clk setup (ns)  host_clk setup (ns)  Hold (ns)
=======  ======  ===================  ===================  ===========
func     slow    -0.971               -4.361               +0.088
func     fast    +3.266               +2.990               +0.045
shift    slow    +23.749 (test_clk)   .                    +0.088
shift    fast    +27.507 (test_clk)   .                    +0.045
=======  ======  ===================  ===================  ===========

Mean clock arrival at the registers of that database in functional mode
(flow tree report, registers only):

==========  =======================  =======================
Clock       Slow corner (ns)         Fast corner (ns)
==========  =======================  =======================
core_clk    4.152 (3.867 to 4.931)   1.719 (1.601 to 2.104)
host_clk    4.190 (4.058 to 4.540)   1.728 (1.681 to 1.917)
==========  =======================  =======================

5.3.2 Views of the Run of the Present RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The base revision's views were written again by
``make views REVISION=base THREADS=3`` at 9b7d055 from the final database
of the run signed off at that commit, which ``make signoff THREADS=12``
built from an empty build folder. The abstract check passed (161 pins,
``VDD`` and ``VSS`` on TopMetal1, the L blocked up to Metal5 and on
``OVERLAP``), and ``make views-selftest`` saw it refuse the unedited
abstract and the abstract without ``scan_en``. Setup at slow does not meet
its target on core_clk; hold has margin in both modes at both corners.

=======  ======  ===================  ===================  ===========
Mode     Corner  core_clk setup (ns)  host_clk setup (ns)  Hold (ns)
=======  ======  ===================  ===================  ===========
func     slow    -0.545               +0.096               +0.065
func     fast    +3.616               +3.287               +0.046
shift    slow    +24.410 (test_clk)   .                    +0.065
shift    fast    +27.759 (test_clk)   .                    +0.046
=======  ======  ===================  ===================  ===========

Mean clock arrival at the registers of that database in functional mode
(flow tree report of the final stage, registers only):

==========  =======================  =======================
Clock       Slow corner (ns)         Fast corner (ns)
==========  =======================  =======================
core_clk    4.392 (3.955 to 4.696)   1.837 (1.682 to 1.966)
host_clk    4.094 (3.958 to 4.579)   1.732 (1.683 to 1.988)
==========  =======================  =======================

5.4 Limits
----------

The following was not checked.

- No view has been written for the final revision, which has never been
  routed (its global route on the present flow left 8,079 overflows).
- The GDS is the final stage's stream of the release run, copied
  unchanged.
- The abstract has not been placed or routed in a chip, and the handling of
  the ``OVERLAP`` shape by the chip's placer has not been tried.
- The Liberty models have not been read by a chip-level timing run or
  compared with flat timing of the block.
- The netlist contains the fill cells and has no supply ports.
- The extraction renames nets and instances whose names hold a backslash
  before a letter, digit or underscore, so such names differ between the
  netlist and the SPEF. The routed ECO renames them in the database.
- The mode SDCs source the sign-off tool's ``sdc.tcl`` and expect
  ``clock_tree_built`` set to 1.
