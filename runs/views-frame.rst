Timing views against the flat layout
====================================

The Liberty views of layout r15 gave a top more slack at the ports than the
block's own flat timing. ``make check-views`` passed them, because it
allowed every port of one group one common offset, as wide as the clock's
sink spread (96 ps at SS), and a derate allowance on top.

Cause
-----

A path through one input of r15 at SS shows where the difference comes
from. The flat timing counts the 400 ps budget from the reference register
(the one nearest the mean clock arrival), early for hold and late for setup,
with sign-off's BUFx4 driving every input, the clock ports too. The view
holds the block's clock tree only as two insertion delays without drivers,
the earliest sink for setup (264.6 ps, a register) and the latest for hold
(326.4 ps, an SRAM clock pin), and a top with ideal clocks counts its budgets
from those:

.. list-table::
   :header-rows: 1

   * - ``lk0_valid``, SS
     - Flat, hold
     - View, hold
     - Flat, setup
     - View, setup
   * - Budgets counted from
     - 282.4 ps (reference, early)
     - 326.4 ps (latest sink)
     - 325.3 ps (reference, late)
     - 264.6 ps (earliest sink)
   * - Slack
     - +139.6 ps
     - +207.8 ps
     - +174.1 ps
     - +213.8 ps

Each register's own clock arrival was already right in the view: the
constraint of every port equals the flat path's, from the capture clock to
the library's setup or hold time, to 0.01 ps, as timed without drivers. So
every port of one clock and direction differed by about the same amount,
from two causes:

* the sink that the view counted from, against the reference register's
  arrival on the pessimistic side, derates and driver included (44.0 ps for
  hold, 60.7 ps for setup);
* the clock port's driver, which the flat timing counts into every clock
  arrival and the view into none (about 21.0 ps early and 24.1 ps late at
  every register), which adds 24.1 ps to hold and takes 21.0 ps from
  setup.

That gives +68.2 ps for hold and +39.7 ps for setup, as the check measured.

Fix
---

The view writer (``flow/views.tcl``) now finds the reference register as
sign-off does, and rewrites the written model:

* Both clock-tree paths of each clock pin give the reference register's
  arrival without drivers, midway between early and late (281.3 ps for
  ``clk`` at SS).
* Setup and hold constraints, and late clock-to-output delays, gain a
  margin, and early clock-to-output delays lose it: half the reference's
  early-to-late spread plus the spread that the clock port's driver adds,
  measured with sign-off's drivers (23.0 ps for ``clk``, 9.1 ps for
  ``reg_clk`` at SS).

The check now times the flat layout as sign-off does, with the port drivers
and the reference register chosen on the extracted tree, and the wrapper
with the same drivers and loads. It fails any port whose slack in the view
exceeds the flat slack by more than 5 ps, in setup or in hold.

Before and after
----------------

Largest gain of the view over the flat timing of r15 (negative: the view is
the harsher), on the views of release 1.0 and on views of the same database
written by the new writer, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Ports
     - Setup before
     - Hold before
     - Setup after
     - Hold after
   * - SS
     - ``clk``
     - lookup and update requests
     - +39.7
     - +68.2
     - -0.0
     - +0.1
   * - SS
     - ``clk``
     - lookup responses, ready outputs
     - +56.6
     - +28.2
     - -12.6
     - -10.4
   * - SS
     - ``reg_clk``
     - register inputs
     - +11.7
     - +11.0
     - +0.4
     - -0.2
   * - SS
     - ``reg_clk``
     - register outputs
     - +3.2
     - +3.2
     - -8.5
     - -7.6
   * - TT
     - ``clk``
     - lookup and update requests
     - +29.6
     - +51.1
     - -0.0
     - +0.1
   * - TT
     - ``clk``
     - lookup responses, ready outputs
     - +42.7
     - +21.4
     - -9.1
     - -7.5
   * - TT
     - ``reg_clk``
     - register inputs
     - +8.2
     - +7.7
     - +0.3
     - -0.2
   * - TT
     - ``reg_clk``
     - register outputs
     - +2.4
     - +2.5
     - -5.7
     - -5.1
   * - FF
     - ``clk``
     - lookup and update requests
     - +24.6
     - +43.5
     - -0.0
     - +0.1
   * - FF
     - ``clk``
     - lookup responses, ready outputs
     - +36.9
     - +18.1
     - -7.1
     - -6.0
   * - FF
     - ``reg_clk``
     - register inputs
     - +6.1
     - +5.8
     - +0.2
     - -0.0
   * - FF
     - ``reg_clk``
     - register outputs
     - +1.9
     - +2.0
     - -4.2
     - -3.7

The tightened check fails the release 1.0 views at every corner and passes
the rewritten ones:

.. code-block:: text

   FAIL SS: no port gains more than 5 ps in the view: 1429 do, lk0_valid hold +68.2 ps; ...
   FAIL TT: no port gains more than 5 ps in the view: 1430 do, lk0_valid hold +51.1 ps; ...
   FAIL FF: no port gains more than 5 ps in the view: 1430 do, lk0_addr[0] hold +43.5 ps; ...

   ok   SS: no port gains more than 5 ps in the view
   ok   TT: no port gains more than 5 ps in the view
   ok   FF: no port gains more than 5 ps in the view

The outputs stay 4 to 36 ps harsher in the view, the credit that the flat
timing takes for the clock path that a launching register shares with the
reference register, which the view cannot hold for each register. ``make
check-views-bad`` now also feeds the check a view with one input's hold
10 ps easier, which fails it.
