Timing constraints
==================

Each mode has one SDC file, which sets the clock periods and then sources
the shared parts: clocks and derates, the BIST select, port budgets and the
crossing bounds. The SDC is in ps and fF. Releases 1.0 and 1.1 and the
compact releases use ``constraints/``. Release 1.2 uses
``constraints/default/``, whose files source the shared ones unchanged and
then set the SRAM figures of section "SRAM timing of release 1.2". The 1.2
GHz grade uses ``constraints/fast/``, which sources the same shared parts
except the clocks and derates.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - Held by case analysis
   * - ``func``
     - core period
     - register period
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 0
   * - ``bist``
     - core period
     - register period
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 1
   * - ``shift``
     - 10.000 ns
     - 10.000 ns
     - ``scan_en`` 1, ``test_mode`` 1

The core period is 1.000 ns in releases 1.x and 2.x and 0.833 ns in the
1.2 GHz grade. The register period is 4.000 ns in every release. The 1.2 GHz
grade's files read both periods from its design description
(``design_fast.json``) through ``constraints/fast/periods.tcl``, so that the
constraints, synthesis, the layout, the views and the bench all run at the
periods that the description gives. A description without a period stops
the constraints with an error.

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and wires
are derated by 5% early and late. Port budgets are in picoseconds and do not
follow the period: 400 ps on request inputs, 450 ps on responses and ready
outputs, and 2.0 ns on the register port, each counted from the mean clock
arrival at the registers. The crossings between ``clk`` and ``reg_clk`` and
the raw resets are bounded to one core period and have no hold check.

SRAM derates
------------

The SRAM (``fakeram_256x128``) has only a typical view: 218 ps from clock to
output, a 50 ps setup check and a 13 ps hold check at any corner. Releases
1.x and 2.x derate its cell delays by 10% on both sides. At 0.833 ns that
derate would hide 20 to 30 ps at every SRAM pin, so the 1.2 GHz grade derates
the SRAM by the kit's own ratios between its corners.

``scripts/sram_derates.py`` derives the ratios from the kit's SRAM-threshold
cells (the INVBUF, SIMPLE, AO and OA libraries of that flavor) and writes
``constraints/fast/sram_derates.tcl``. For each of the 167 cells it takes the
mean over all delay table entries of the SS delay over the TT delay, and of
the FF delay over the TT delay.

.. list-table::
   :header-rows: 1

   * - Ratio over 167 cells
     - Least
     - Median
     - Greatest
   * - SS over TT
     - 1.367
     - 1.480
     - 1.584
   * - FF over TT
     - 0.672
     - 0.706
     - 0.754

The late derate takes the slowest cell's ratio, rounded up to 1.59, and the
early derate the fastest cell's, rounded down to 0.67, so that the SRAM is
timed no faster than its slowest neighbour at SS and no slower than its
fastest at FF.

.. list-table::
   :header-rows: 1

   * - SRAM figure
     - Release 1.1
     - 1.2 GHz grade
   * - Clock to output, late
     - 239.8 ps (1.10)
     - 346.6 ps (1.59)
   * - Clock to output, early
     - 196.2 ps (0.90)
     - 146.1 ps (0.67)
   * - Setup check
     - 50.0 ps
     - 79.5 ps (1.59)
   * - Hold check
     - 13.0 ps
     - 13.0 ps

The hold check keeps its typical figure because no early check derate is
set, so no SRAM check is easier than in release 1.1. The derates apply at
every corner, since the SRAM has one view, which makes setup at FF and hold
at SS harder than a real corner view would. The SRAM figures stay
estimates until the memory has views of its own corners.

The SRAM derates replace the 5% OCV on the SRAM's cell delays and setup
check, since the later ``set_timing_derate`` on its library cell takes the
place of the global one. They are not stacked on it. The OCV is covered by
the margin between the derate and the ratios: the median SS-to-TT ratio
times 1.05 is 1.554, under 1.59, and the median FF-to-TT ratio times 0.95
is 0.671, over 0.67. An SRAM as slow as the slowest of the 167 cells, with
the OCV on top (1.584 times 1.05, 1.663), is not covered.

``make CONFIG=haiphong_mpt_fast sram-stacked`` times the worst SRAM paths
with the OCV stacked on the derates (1.6695 late and on the setup check,
0.6365 early), beside the constraints' own, at every corner and mode. It
uses the router's timer, one corner and mode a session, on sign-off run
S14's extraction of layout f4, and writes ``runs/fast/sram_stacked.txt``.

.. list-table::
   :header-rows: 1

   * - Worst SRAM path
     - Constraints' derates
     - OCV stacked
   * - Setup from the SRAM (read data), SS, func and bist
     - +22.5 ps
     - +5.1 ps
   * - Setup into the SRAM (write enable), SS, func
     - +22.7 ps
     - +18.8 ps
   * - Hold from the SRAM, any corner
     - +154.4 ps or more
     - +147.1 ps or more
   * - Hold into the SRAM, FF
     - +21.1 ps
     - +21.1 ps

Stacking costs the read path 17.4 ps of setup at every corner and the
paths into the SRAM 3.9 ps, and leaves hold into the SRAM unchanged, since
no early check derate is set. Sign-off's timer reads the worst ``func``
setup path 5.4 ps harsher than the router's timer does
(``runs/fast/corner_paths.txt``), so with the OCV stacked the SRAM read
path would stand near zero slack in sign-off. That was not run in sign-off,
and the signed-off figure stays the one with the constraints' derates.

SRAM timing of release 1.2
--------------------------

Release 1.1 derates the SRAM's typical view by 10% late and early, in place
of the 5% OCV, which is kinder than the kit's own SS-to-TT cell ratios
(1.367 to 1.584). Release 1.2 times the SRAM with the kit's ratios, as the
1.2 GHz grade does, and keeps the 5% OCV on the SRAM arcs too, since the 1.x
line has the margin for it. The figures apply from synthesis to sign-off:
``constraints/default/func.sdc``, ``bist.sdc`` and ``shift.sdc`` each
source the shared file of their mode, then ``constraints/default/sram.tcl``.

``constraints/default/sram_derates.tcl`` holds the kit's ratios, written by
``scripts/sram_derates.py`` as for the grade (section "SRAM derates"): late
1.59, the slowest cell's SS-to-TT ratio rounded up, and early 0.67, the
fastest cell's FF-to-TT ratio rounded down. ``sram.tcl`` multiplies them by
the OCV of every other cell:

.. list-table::
   :header-rows: 1

   * - SRAM figure
     - Release 1.1
     - Release 1.2
   * - Clock to output, late
     - 239.8 ps (1.10)
     - 364.0 ps (1.59 x 1.05 = 1.6695)
   * - Clock to output, early
     - 196.2 ps (0.90)
     - 138.8 ps (0.67 x 0.95 = 0.6365)
   * - Setup check
     - 50.0 ps
     - 83.5 ps (1.6695)
   * - Hold check
     - 13.0 ps
     - 13.0 ps

The later ``set_timing_derate`` on the SRAM's library cell takes the place
of the 10% that the shared clocks file sets, and of the global 5%, so the
product is set, not stacked by the timer. The hold check keeps its typical
figure, since no early check derate is set, so no SRAM check is kinder than
in release 1.1. Unlike the grade's, these figures cover an SRAM as slow as
the slowest of the kit's 167 SRAM-threshold cells with the OCV on top
(1.584 x 1.05 = 1.663, under 1.6695). They stay estimates until the memory
has views of its own corners.

The shared files stay as released, since the compact line reads them in
synthesis, layout and sign-off; c2 and e2 rebuild byte for byte beside r17.
