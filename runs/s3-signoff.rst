Sign-off run S3: layout r11, with the figures recorded
======================================================

Run S3 repeated run S2 on the same kept copy of layout r11 and in the same
checkout (commit e7a8927), with ``--record`` so that the main figures were
written to ``runs/signoff.csv``. It took 56 minutes on 6 processes and gave
the project's first SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1651 s
   PASS  ir           2 of 2 items passed, 1991 s
   PASS  drc          3 of 3 items passed, 2958 s
   PASS  mutants      2 of 2 items passed, 3072 s
   PASS  clocks       24 of 24 items passed, 3143 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS haiphong_mpt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run S2. A clean checkout of commit 53522e3 then
ran ``make final`` in 3 minutes and wrote a synthesized netlist, a final
netlist and a DEF identical to the copy that S2 and S3 judged, so the verdict
holds for the layout that the repository builds. ``make signoff`` as one
command, which would also rerun the sign-off on that rebuilt layout, was not
run.

The equivalence check of the project (``make equiv`` on the final netlist of
r11, 38 s) also proved that netlist equal to the RTL of commit 7c970fe, with
``scan_en`` held at 0. Its verdict is kept in ``tools/logs/equiv_final.txt``.
