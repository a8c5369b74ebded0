Runs
====

One row per run of the physical flow. Slack is the worst over all clocks at the slow corner
(setup) and the fast corner (hold), in ps, with ideal clocks before the clock tree, so every
figure here is an estimate. Area is standard-cell area without macros and taps. Runs that decided
something have a record below the table.

===  =========  =========  =========  ===  =====  ========  ===  ===============  =======================
run  NUM_PATHS  stage      setup WNS  TNS  hold   overflow  DRC  cell area (um2)  record
===  =========  =========  =========  ===  =====  ========  ===  ===============  =======================
r01  2, 3, 4    synthesis  n/a        n/a  n/a    n/a       n/a  6,969 / 7,711 /  ``r01_trial_synthesis``
                                                                 8,622
r02  3          placement  +11.6      0    +10.2  n/a       n/a  8,586            ``r02_first_placement``
r03  2          placement  +12.1      0    +10.5  n/a       n/a  8,044            ``r02_first_placement``
===  =========  =========  =========  ===  =====  ========  ===  ===============  =======================

Overflow and DRC come with global and detailed routing, which these runs did not reach.

Records:

- ``r01_trial_synthesis.rst``: cell counts for two to four paths, and the choice of two
- ``r02_first_placement.rst``: the first placed runs, r02 and r03
