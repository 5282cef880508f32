Runs
====

Each run that decided something has a record beside this table. WNS and
TNS are setup at the slow corner, hold at the fast corner. Up to global
route the wires are estimated, after detailed route they are extracted,
and sign-off figures are marked. Overflow is in tracks over the global
router's reserve, DRC is the router's count, and area is the standard-cell
area.

======================= ============ ========== ====== ============= ======== ===== =========== ======================
Run                     Stage        WNS (ns)   TNS    Hold WNS (ns) Overflow DRC   Area (um2)  Commit
======================= ============ ========== ====== ============= ======== ===== =========== ======================
placed-count-w32        clock tree   +0.71      0      +0.10         not run  -     not noted   12beaa1
column-gap-overflow     global route +0.72      0      +0.10         4,469    -     not noted   e2ac19b, no anchors
column-gap-overflow     global route -18.70     -37645 -2.32         41,139   -     not noted   regions, not kept
column-gap-overflow     global route +0.69      0      +0.10         15       -     not noted   1685ad8, 32 columns
column-gap-overflow     global route +0.68      0      +0.10         0        -     not noted   e2ac19b, 20 columns
routed-hold             final        +0.720 so  0      +0.022 so     0        0     535,422 so  040eed5
routed-hold             final        +0.699 so  0      +0.041 so     0        0     537,195 so  676d63a
read-path-margin        final        +0.695 so  0      +0.042 so     0        0     536,309 so  8eda2e3
read-path-margin        final        +0.806 so  0      +0.052 so     0        0     534,105 so  97263c5
scan-chain-ends         final        +0.694 so  0      +0.094 so     0        0     535,500 so  3769fb0, older netlist
scan-chain-ends         final        +0.893 so  0      +0.055 so     0        0     536,023 so  67854bc
signoff-1               final        +0.806 sf  0      +0.052 sf     0        0     534,105 sf  97263c5
signoff-2               final        +0.893 sf  0      +0.055 sf     0        0     536,023 sf  01a8fd9
signoff-3               final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  f15f12a, freeze
release-1.0             final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  2b81fb3, base
eco-a                   final        +0.899 sf  0      +0.090 sf     0        0     533,566 sf  2b81fb3, revision A
eco-b                   final        +0.904 sf  0      +0.088 sf     0        0     534,533 sf  2b81fb3, revision B
g133-first-placed       final        -0.08      -4.89  +0.09         0        0     544,821     a50bb1a, 1.0 flow
g133-sram-branch        clock tree   -0.04      -0.58  +0.10         not run  -     not noted   upper nets, not kept
g133-sram-branch        final        +0.424 so  0      +0.088 so     0        0     543,279     5a473e5, branches
release-1.1, try 1      sign-off     not noted  -      not noted     -        -     -           ef1a713, two runs killed
release-1.1             final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  cadbc29, base
release-1.1             final        +0.899 sf  0      +0.090 sf     0        0     533,566 sf  cadbc29, revision A
release-1.1             final        +0.904 sf  0      +0.088 sf     0        0     534,533 sf  cadbc29, revision B
release-1.1             final        +0.424 sf  0      +0.088 sf     0        0     543,279 sf  cadbc29, 133 MHz grade
compact-first-placed    global route -0.73      -1.42  +0.10         4,723    -     not noted   23cbfdd, upright SRAMs
compact-first-placed    final        +0.89      0      +0.10         0        0     not noted   8a6acbc, turned SRAMs
compact-signoff         final        +0.898 sf  0      +0.086 sf     0        0     539,788 sf  8a6acbc, compact
compact-signoff         final        +0.872 sf  0      +0.086 sf     0        0     541,580 sf  a08c220, compact
release-1.2, try 1      sign-off     not noted  -      not noted     -        -     -           d06e7e4, machine restarted
release-1.2             final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  4e7524f, base
release-1.2             final        +0.899 sf  0      +0.090 sf     0        0     533,566 sf  4e7524f, revision A
release-1.2             final        +0.904 sf  0      +0.088 sf     0        0     534,533 sf  4e7524f, revision B
release-1.2             final        +0.424 sf  0      +0.088 sf     0        0     543,279 sf  4e7524f, 133 MHz grade
release-1.2             final        +0.872 sf  0      +0.086 sf     0        0     541,580 sf  4e7524f, compact
eco-c                   final        not noted  0      not noted     0        7 so  as compact  dc58a90, branches at pins
eco-c                   final        +0.879 so  0      +0.086 so     0        0     as compact  501fec8, branches on wires
release-1.3, try 1      sign-off     not noted  -      not noted     -        -     -           ac2848b, stopped
release-1.3             final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  cddba83, base
release-1.3             final        +0.899 sf  0      +0.090 sf     0        0     533,566 sf  cddba83, revision A
release-1.3             final        +0.904 sf  0      +0.088 sf     0        0     534,533 sf  cddba83, revision B
release-1.3             final        +0.424 sf  0      +0.088 sf     0        0     543,279 sf  cddba83, 133 MHz grade
release-1.3             final        +0.872 sf  0      +0.086 sf     0        0     541,580 sf  cddba83, compact
release-1.3             final        +0.880 sf  0      +0.086 sf     0        0     541,580 sf  cddba83, revision C
lp-power                final        +0.493 sf  0      +0.083 sf     0        0     537,414 sf  9e93e63, first layout
lp-power                final        +0.799 sf  0      +0.098 sf     0        0     537,235 sf  6289817, low-power
release-1.4             final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  83b2ec1, base
release-1.4             final        +0.899 sf  0      +0.090 sf     0        0     533,566 sf  83b2ec1, revision A
release-1.4             final        +0.904 sf  0      +0.088 sf     0        0     534,533 sf  83b2ec1, revision B
release-1.4             final        +0.424 sf  0      +0.088 sf     0        0     543,279 sf  83b2ec1, 133 MHz grade
release-1.4             final        +0.872 sf  0      +0.086 sf     0        0     541,580 sf  83b2ec1, compact
release-1.4             final        +0.880 sf  0      +0.086 sf     0        0     541,580 sf  83b2ec1, revision C
release-1.4             final        +0.799 sf  0      +0.098 sf     0        0     537,235 sf  83b2ec1, low-power
sram1k-first-placed     placement    +0.01      0      -0.63         1        -     536,137     7116616, one-row field
sram1k-first-placed     placement    -10.52     -853   not noted     not run  -     not noted   trial, not kept
sram1k-clock-branch     clock tree   +0.00      0      +0.10         not run  -     not noted   trial, one level
sram1k-clock-branch     clock tree   +0.92      0      +0.10         not run  -     not noted   trial, root branch
sram1k-signoff          final        +0.385 sf  0      +0.098 sf     1        0     566,889 sf  trial, advance 0.6
sram1k-signoff          final        +0.654 sf  0      +0.093 sf     2        0     565,195 sf  7116616
release-1.5             final        +0.899 sf  0      +0.089 sf     0        0     532,535 sf  6899d51, base
release-1.5             final        +0.899 sf  0      +0.090 sf     0        0     533,566 sf  6899d51, revision A
release-1.5             final        +0.904 sf  0      +0.088 sf     0        0     534,533 sf  6899d51, revision B
release-1.5             final        +0.424 sf  0      +0.088 sf     0        0     543,279 sf  6899d51, 133 MHz grade
release-1.5             final        +0.872 sf  0      +0.086 sf     0        0     541,580 sf  6899d51, compact
release-1.5             final        +0.880 sf  0      +0.086 sf     0        0     541,580 sf  6899d51, revision C
release-1.5             final        +0.799 sf  0      +0.098 sf     0        0     537,235 sf  6899d51, low-power
release-1.5             final        +0.654 sf  0      +0.093 sf     2        0     565,195 sf  6899d51, 1,024 x 64
release-1.5             final        +0.599 sf  0      +0.061 sf     -        0     534,074 sf  e813f59, base
release-1.5             final        +0.599 sf  0      +0.062 sf     -        0     535,083 sf  e813f59, revision A
release-1.5             final        +0.599 sf  0      +0.061 sf     -        0     536,092 sf  e813f59, revision B
release-1.5             final        +0.372 sf  0      +0.093 sf     -        0     538,410 sf  e813f59, 133 MHz grade
release-1.5             final        +0.791 sf  0      +0.026 sf     -        0     539,590 sf  e813f59, compact
release-1.5             final        +0.807 sf  0      +0.027 sf     -        0     539,590 sf  e813f59, revision C
release-1.5             final        +0.855 sf  0      +0.091 sf     -        0     536,563 sf  e813f59, low-power
release-1.5             final        +0.699 sf  0      +0.077 sf     -        0     561,736 sf  e813f59, 1,024 x 64
======================= ============ ========== ====== ============= ======== ===== =========== ======================

"so" marks a figure of ``signoff run`` with the checks slack, electrical,
clocks, placement, macros, grid, routing and antenna (for the rows of the
133 MHz grade, slack, electrical, clocks, sdc, constrained, exceptions and
frozen, and for those of ECO C, the checks that its record names), and "sf"
one of a whole sign-off run. Revision C's DRC count is the routing check's,
and its cells are the derivative's, since no cell changes. The scan enable chain
(record ``scan-enable-chain``) was found in the run of the regions and has
no row of its own. The low-power revision's second layout (reference slices held, commit
083e0e6) was judged by its power alone and has no row; its record is
``lp-power``, with revision B's breakdown in ``power-revision-b``.
The first eight rows of ``release-1.5`` are those of its run at commit
6899d51, whose first release run, at commit e8e34b4, gave the same figures
on the same layouts, and the last eight those of its run at commit e813f59,
after the AXI4-Lite valids change laid every configuration out again; their
overflow was not noted.
