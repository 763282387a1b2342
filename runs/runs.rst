Layout runs
===========

Each run is named by its record, with the commit of the flow that it ran. Slacks are the worst over the slow (setup) and
fast (hold) corners at the last stage reached. Overflow counts the gcell
edges over the global router's 25% reserve at the first global route (none
had an edge over the tracks). DRC is the router's count after the last
detailed route. Area is the standard-cell area without taps and fill; the
SRAMs add 16,853.8 um2 in every run.

=====================================  =======  ====================  ==========  =========  =========  ========  ===  ===========
run                                    commit   stage reached         setup WNS   setup TNS  hold WNS   overflow  DRC  area
=====================================  =======  ====================  ==========  =========  =========  ========  ===  ===========
r01 (r01-ci-func.rst)                  43da4f7  grid; stopped at the  n/a         n/a        n/a        n/a       n/a  6,744.8 um2
                                                placement check                                                            (synth.)
r02 (r03-test-mode.rst)                43da4f7  GDS                   +2.1 ps     0          +6.3 ps    30        0    8,510.6 um2
r03 (r03-test-mode.rst)                e789925  GDS                   +14.6 ps    0          +12.9 ps   65        0    8,371.2 um2
r04 (r04-grid.rst)                     55bd628  GDS                   +29.2 ps    0          +7.8 ps    58        0    8,346.4 um2
r05a (r05-density-scan-enable.rst)     b9926d6  global route          +0.2 ps     0          +15.0 ps   5         n/a  8,484.6 um2
r05d (r05-density-scan-enable.rst)     trial    global route          +62.1 ps    0          +15.0 ps   52        n/a  8,395.2 um2
r05e (r05-density-scan-enable.rst)     dde2248  global route          +77.5 ps    0          +15.0 ps   15        n/a  8,325.2 um2
r06 (r06-reference.rst)                dde2248  GDS                   +87.0 ps    0          +14.3 ps   71        0    8,280.1 um2
r07 (r07-horizontal-reserve.rst)       3d4f302  GDS                   +70.7 ps    0          +12.2 ps   6         0    8,322.8 um2
r08 (r07-horizontal-reserve.rst)       3d4f302  GDS                   +98.2 ps    0          +13.1 ps   6         0    8,370.4 um2
r09 (r09-ports-sram-clock.rst)         41fd6ef  GDS                   +99.9 ps    0          +13.1 ps   2         0    8,278.5 um2
r10 (r09-ports-sram-clock.rst)         021ec22  GDS                   +115.3 ps   0          +13.3 ps   7         0    8,317.2 um2
r11 (r11-m9-width.rst)                 39a96e2  GDS                   +114.2 ps   0          +14.3 ps   0         0    8,288.6 um2
d7 (cache-depth.rst)                   36945f5  placement             -41.7 ps    -117.8 ps  +11.3 ps   n/a       n/a  7,541.5 um2
r12 (r13-hold-repair.rst)              d23a615  GDS                   +81.2 ps    0          +11.9 ps   not read  0    8,252.4 um2
r13 (r13-hold-repair.rst)              43cc585  GDS                   +88.4 ps    0          +15.0 ps   not read  0    8,168.4 um2
r14 (r13-hold-repair.rst)              f53fdb1  GDS                   +65.0 ps    0          +12.9 ps   not read  0    8,163.8 um2
S1 (s1-first-signoff.rst)              ba7f2bd  sign-off of r06       +64.5 ps    0          +13.5 ps   n/a       22   8,280.1 um2
S2 (s2-signoff.rst)                    e7a8927  sign-off of r11       +101.5 ps   0          +11.5 ps   n/a       0    8,288.6 um2
S3 (s3-signoff.rst)                    e7a8927  sign-off of r11       +101.5 ps   0          +11.5 ps   n/a       0    8,288.6 um2
r15 (s5-release.rst)                   8fc3bc6  GDS                   +86.0 ps    0          +14.6 ps   not read  0    8,174.2 um2
S4 (s5-release.rst)                    c5d44cd  record run of r15     +99.1 ps    0          +14.2 ps   n/a       n/a  8,174.2 um2
S5 (s5-release.rst)                    a34fd63  release, r15 rebuilt  +99.1 ps    0          +14.2 ps   n/a       0    8,174.2 um2
r16 (r16-decap-fill.rst)               b5a2dc8  GDS                   +85.8 ps    0          +14.6 ps   not read  0    8,174.2 um2
S6 (s7-release.rst)                    b5a2dc8  sign-off of r16       +99.1 ps    0          +14.2 ps   n/a       0    8,174.2 um2
S7 (s7-release.rst)                    aa9f12c  release, r16 rebuilt  +99.1 ps    0          +14.2 ps   n/a       0    8,174.2 um2
t6 (compact-depth.rst)                 3006808  global route          +54.6 ps    0          +15.0 ps   8         n/a  not read
t7 (compact-depth.rst)                 trial    global route          +37.6 ps    0          +15.1 ps   2         n/a  not read
c1 (compact-layout.rst)                3006808  GDS                   +84.7 ps    0          +14.4 ps   8         0    7,383.3 um2
C1 (compact-layout.rst)                3006808  sign-off of c1        -89.3 ps    not read   not read   n/a       0    7,383.3 um2
c2 (compact-layout.rst)                6fa54b5  GDS                   +84.7 ps    0          +14.4 ps   8         0    7,383.2 um2
S8 (compact-layout.rst)                6fa54b5  record run of c2      +35.9 ps    0          +12.0 ps   n/a       0    7,383.2 um2
S9 (compact-layout.rst)                6fa54b5  sign-off of c2        +35.9 ps    0          +12.0 ps   n/a       0    7,383.2 um2
S10 (s10-release.rst)                  ca8c648  release, c2 rebuilt   +35.9 ps    0          +12.0 ps   n/a       0    7,383.2 um2
e1 (eco-compact.rst)                   4db5537  GDS, ECO on c2        +54.1 ps    0          +14.4 ps   n/a       0    7,390.0 um2
E1 (eco-compact.rst)                   4db5537  sign-off of e1,       not read    not read   not read   n/a       n/a  7,390.0 um2
                                                stopped
e2 (eco-compact.rst)                   26f593c  GDS, ECO on c2        +54.1 ps    0          +14.4 ps   n/a       0    7,390.0 um2
E2 (eco-compact.rst)                   26f593c  record run of e2      +36.0 ps    0          +12.0 ps   n/a       0    7,390.0 um2
S11 (s11-release.rst)                  4433a8d  release, e2 rebuilt   +36.0 ps    0          +12.0 ps   n/a       0    7,390.0 um2
f1 (fast-layout.rst)                   de090c1  GDS                   +7.1 ps     0          +14.2 ps   0         0    8,340.5 um2
F1 (fast-layout.rst)                   de090c1  sign-off of f1, part  +13.4 ps    0          +1.6 ps    n/a       n/a  8,340.5 um2
f2 (fast-layout.rst)                   894175c  GDS                   +9.2 ps     0          +23.0 ps   0         0    8,463.7 um2
F2 (fast-layout.rst)                   894175c  sign-off of f2, part  +20.1 ps    0          +20.3 ps   n/a       n/a  8,463.7 um2
S12 (fast-signoff.rst)                 04d8583  sign-off of f2        +20.1 ps    0          +20.3 ps   n/a       0    8,463.7 um2
f3 (fast-signoff.rst)                  b589cd9  GDS                   +21.9 ps    0          +18.4 ps   6         0    8,358.0 um2
S13 (fast-signoff.rst)                 b589cd9  sign-off of f3        +28.5 ps    0          +17.0 ps   n/a       0    8,358.0 um2
f4 (fast-signoff.rst)                  ecdc5fd  GDS                   +23.0 ps    0          +17.5 ps   7         0    8,368.1 um2
S14 (fast-signoff.rst)                 ecdc5fd  sign-off of f4        +17.0 ps    0          +20.3 ps   n/a       0    8,368.1 um2
S15 (release-rerun.rst)                7c8d30d  sign-off of r16       +99.1 ps    0          +14.2 ps   n/a       0    8,174.2 um2
S16 (release-rerun.rst)                7c8d30d  sign-off of e2        +36.0 ps    0          +12.0 ps   n/a       0    7,390.0 um2
S17 (release-rerun.rst)                7c8d30d  sign-off of c2        +35.9 ps    0          +12.0 ps   n/a       0    7,383.2 um2
S18 (release-3.0.rst)                  b5ae355  release run of f4     +17.0 ps    0          +20.3 ps   n/a       0    8,368.1 um2
S19 (release-3.0.rst)                  b5ae355  sign-off of c2        +35.9 ps    0          +12.0 ps   n/a       0    7,383.2 um2
S20 (release-3.0.rst)                  b5ae355  sign-off of r16       +99.1 ps    0          +14.2 ps   n/a       0    8,174.2 um2
S21 (release-3.0.rst)                  b5ae355  sign-off of e2        +36.0 ps    0          +12.0 ps   n/a       0    7,390.0 um2
S22 (release-3.0.rst)                  accf7cb  release run of f4     +17.0 ps    0          +20.3 ps   n/a       0    8,368.1 um2
r17a (r17-spares.rst)                  64f8ebe  GDS                   +111.2 ps   0          +14.3 ps   not read  0    8,318.6 um2
r17d (r17-spares.rst)                  199f95d  GDS                   +39.8 ps    0          +15.8 ps   not read  0    8,328.2 um2
S23 (r17-spares.rst)                   199f95d  record run of r17d    +49.2 ps    0          +15.0 ps   n/a       0    8,328.2 um2
r17 (r17-spares.rst)                   64b762b  GDS                   +43.4 ps    0          +15.5 ps   not read  0    8,337.5 um2
S24 (r17-spares.rst)                   746eddb  record run of r17     +51.5 ps    0          +14.8 ps   n/a       0    8,337.5 um2
S25 (release-1.2.rst)                  56fb296  release, r17 rebuilt  +51.5 ps    0          +14.8 ps   n/a       0    8,337.5 um2
S26 (release-1.2.rst)                  56fb296  sign-off of f4        +17.0 ps    0          +20.3 ps   n/a       0    8,368.1 um2
S27 (release-1.2.rst)                  56fb296  sign-off of c2        +35.9 ps    0          +12.0 ps   n/a       0    7,383.2 um2
S28 (release-1.2.rst)                  56fb296  sign-off of e2        +36.0 ps    0          +12.0 ps   n/a       0    7,390.0 um2
r18 (reset-bist-repair.rst)            38bd593  GDS                   +48.1 ps    0          +15.0 ps   not read  0    8,300.9 um2
c3 (reset-bist-repair.rst)             38bd593  GDS                   +64.3 ps    0          +13.2 ps   not read  0    7,362.3 um2
f5 (reset-bist-repair.rst)             38bd593  GDS                   +18.0 ps    0          +20.4 ps   not read  0    8,369.4 um2
e3 (reset-bist-repair.rst)             1fee007  GDS, ECO on c3        +33.3 ps    0          +13.2 ps   n/a       0    7,369.0 um2
S29 (reset-bist-repair.rst)            38bd593  sign-off of r18       +62.2 ps    0          +14.5 ps   n/a       0    8,300.9 um2
S30 (reset-bist-repair.rst)            6b0e126  release, r18 rebuilt  +62.2 ps    0          +14.5 ps   n/a       0    8,300.9 um2
S31 (reset-bist-repair.rst)            6b0e126  release run of f5     +29.1 ps    0          +17.9 ps   n/a       0    8,369.4 um2
S32 (reset-bist-repair.rst)            6b0e126  release run of c3     +70.1 ps    0          +8.4 ps    n/a       0    7,362.3 um2
S33 (reset-bist-repair.rst)            e4ae076  stopped at its start  n/a         n/a        n/a        n/a       n/a  n/a
S34 (reset-bist-repair.rst)            fe1bb16  release run of c3     +70.1 ps    0          +8.4 ps    n/a       0    7,362.3 um2
S35 (reset-bist-repair.rst)            fe1bb16  release run of e3     +53.7 ps    0          +8.5 ps    n/a       0    7,369.0 um2
D1 (drc-draws.rst)                     67d468c  DRC draws of r18      n/a         n/a        n/a        n/a       0    8,300.9 um2
D2 (drc-draws.rst)                     fadf199  DRC draws of f5       n/a         n/a        n/a        n/a       0    8,369.4 um2
D3 (drc-draws.rst)                     fadf199  DRC draws of c3       n/a         n/a        n/a        n/a       0    7,362.3 um2
=====================================  =======  ====================  ==========  =========  =========  ========  ===  ===========

Runs f1 to S14 are the 1.2 GHz grade (``make CONFIG=haiphong_mpt_fast``),
release 1.1's RTL at ``clk`` 0.833 ns on release 1.1's outline. The slacks of
f1 to f4 are the router's estimate over all three modes at the last stage,
F1 and F2 ran only some of sign-off's checks (F2 timing alone), and S12 to
S14 are whole sign-off runs. The overflow column counts the gcell edges
over the reserve after the first global route's own iterations.

Runs S15 to S17 are whole sign-off runs of the released layouts r16, e2 and
c2 again at main, with every own check after each. Each failed on the lock
alone, since the bench gained its register-period option.

Run S18 is release 3.0's release run from a clean clone of commit b5ae355,
with the lock compared, and S19 to S21 whole sign-off runs of layouts c2,
r16 and e2 from clean clones of the same commit. All four gave SIGNOFF
PASS, once the bench's locked copy was renewed.
Run S22 repeated S18's command from a clean clone of commit accf7cb on a
replaced machine, and rebuilt f4 byte for byte with S18's figures.

Runs r18 to S33 carry the reset and BIST repair of commit 38bd593
(releases 1.2.1, 3.0.1, 2.0.1 and 2.1.1). The slacks of r18, c3, e3 and f5
are the router's estimate at the last stage (e3's after its BIST repair),
those of S29 to S33 sign-off's worst over every mode and corner. S29 was a
whole sign-off of r18 before the new bench runs, and failed record on the
excepted endpoints alone.

Runs r17a to S25 are release 1.2, layout r17 with spare cells under the
kit's SRAM figures (``make``, the default configuration). The slacks of
r17a, r17d and r17 are the router's estimate in the functional mode at the
last stage; those of S23 to S25 sign-off's worst over every mode and
corner. S23 signed off r17d, whose spare flops' clocks were open, and
ended OPEN; S24 failed on one allow entry only, which was then removed. Two
trials between r17a and r17d, recorded in ``runs/r17-spares.rst``, were not
kept. Runs S26 to S28 signed off layouts f4, c2 and e2 again from clean
clones of release 1.2's commit, each with SIGNOFF PASS and its recorded
figures.

Runs e1 to S11 are release 2.1, the ECO of layout c2 with the patched RTL
(``make CONFIG=haiphong_mpt_compact_eco``). The stage routes only the
changed nets, so there is no first global route to count overflow on. The
slacks of e1 and e2 are the router's estimate in the functional mode
after the stage (+20.4 ps in the BIST mode).

Runs t6 to S10 are the compact derivative at depth 6 (t7 at depth 7), from
the RTL of commit d0a6d83 (``make CONFIG=haiphong_mpt_compact``); t7's
outline was a trial whose flow setting was not committed, and its layout
went on to GDS with no router violation. The slacks of t6 and t7 are the
router's estimate at global route, and those of c1 and c2 its estimate
at the last stage in the functional mode. In the BIST mode c1 stood at
-110.2 ps and c2 at +21.2 ps by the same estimate. The SRAMs add 16,853.8
um2 in these runs too.

Run d7 placed the RTL of commit 7c970fe with ``CACHE_DEPTH`` 7 on its own
floorplan. S1, S2
and S3 are whole sign-off runs of r06 and r11 (twice), and S5 the release
run of r15 rebuilt from a clean checkout; S6 is a whole sign-off of r16 and
S7 the release run of r16 from a clean checkout: their slacks are sign-off's worst
over every mode and corner with extracted parasitics, and their DRC column is
the markers of the kit's deck beyond a stock block. S4 ran only the checks
whose figures are recorded. From r12 on the outline is fixed at RTL freeze,
and the overflow column was not read for r12 to r15; their detailed routes
ended with no violation.

Runs r02 to r05 used a run-time copy of the functional constraints with
input delays on the two raw resets (r01); r06 to r08 used the repository's.
Run r05d, with the SRAM clock tapped one level higher, was a trial whose
flow was not committed. r08 to r11 ran the RTL of commit 7c970fe, the
others that of c825072 or its re-synthesis. Sign-off's slack and electrical
checks passed on r09 (setup +44.6 ps, hold +3.0 ps), r10 and r11, and its drc
check on r11 (setup +101.5 ps, hold +11.5 ps); its clocks check on r10 did
not end within 40 minutes beside other runs. Run r16 is r15 with decaps in
the fill, its database before the fill r15's byte for byte. The picture
``layout.png`` is r17, drawn from M5 up without the supply grid, as r16's
was.
