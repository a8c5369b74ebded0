Runs
====

One row per run of the physical flow. Slack is the worst over all clocks at the slow corner
(setup) and the fast corner (hold), in ps. It is taken with ideal clocks and estimated wires
before the clock tree, with propagated clocks and estimated wires after it, and from the extracted
routing once the block is routed. Every figure through a macro rests on its typical-only view and
is an estimate. Area is standard-cell area without macros, taps and fill. Runs that decided
something have a record below the table.

===  =========  =========  =========  ===  =====  ========  ===  ===============  =======================
run  NUM_PATHS  stage      setup WNS  TNS  hold   overflow  DRC  cell area (um2)  record
===  =========  =========  =========  ===  =====  ========  ===  ===============  =======================
r01  2, 3, 4    synthesis  n/a        n/a  n/a    n/a       n/a  6,969 / 7,711 /  ``r01_trial_synthesis``
                                                                 8,622
r02  3          placement  +11.6      0    +10.2  n/a       n/a  8,586            ``r02_first_placement``
r03  2          placement  +12.1      0    +10.5  n/a       n/a  8,044            ``r02_first_placement``
r04  2          tree       +4.8       0    +0.7   n/a       n/a  8,800            ``r04_clock_tree``
r05  2          routed     +22.0      0    -13.0  0         0    8,830            ``r05_first_route``
r07  2          signed     +6.5       0    -147.8 0         0    10,083           ``r07_signoff_database``
r08  2          signed     +4.1       0    +0.4   0         0    9,518            ``r08_shift_hold``
r10  2          signed     +28.3      0    -0.8   0         0    9,531            ``r10_slew_margin``
===  =========  =========  =========  ===  =====  ========  ===  ===============  =======================

Overflow is the global router's total after repair at that stage, and DRC the detailed
router's violation count. r05 was not taken to sign-off. The figures of r07, r08 and r10 are
sign-off's own, over both modes. r07's hold figure is mode ``shift`` (mode ``func`` has +6.8 ps at FF).

Records:

- ``r01_trial_synthesis.rst``: cell counts for two to four paths, and the choice of two
- ``r02_first_placement.rst``: the first placed runs, r02 and r03
- ``r06_four_state.rst``: ``rpt_last`` unknown after reset, found by the four-state simulation
- ``r04_clock_tree.rst``: scan chains, the first clock trees and how their skew was brought down
- ``r05_first_route.rst``: the first routed database, its congestion, router passes and extraction
- ``r07_signoff_database.rst``: the first database built by ``make gds`` in one pass, and its
  sign-off run
- ``r08_shift_hold.rst``: hold repaired in mode ``shift``, tie cells split, scan ports on their
  chain's clock, and the second sign-off run
- ``r09_rtl_proof.rst``: the netlist-to-RTL proof and the ten constant register bits that synthesis removes
- ``r10_slew_margin.rst``: the database that ``make signoff`` built and judged, with every slew
  within its limit
