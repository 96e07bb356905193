Runs
====

Every run that decided something, newest last. Slacks are at the slow
corner (setup) and the worst corner (hold), in ps; area is standard-cell
area. A record of each run stands beside this table where one is named.

============  ========  ==============  ======  ====  =====  ========  ====  ======  =========  ===================
run           commit    stage reached   WNS     TNS   hold   overflow  DRC   cells   area um2   record
============  ========  ==============  ======  ====  =====  ========  ====  ======  =========  ===================
trial-w8      179d36f   synthesis       --      --    --     --        --    27,755  6,374      trial_synthesis
trial-w16     179d36f   synthesis       --      --    --     --        --    31,484  6,877      trial_synthesis
trial-w24     179d36f   synthesis       --      --    --     --        --    35,136  7,375      trial_synthesis
place-w16     179d36f   placement       +48.9   0     --     --        --    34,050  --         placement
place-w24     ca2f007   placement       +59.6   0     -8.0   --        --    38,084  --         placement
route-a       ca2f007   global route    +42.3   0     +10.0  0         --    --      --         routing
route-b       ca2f007   detailed route  --      --    --     0         642   --      --         routing
first-pass    367b3fb   sign-off        +67.9   0     +6.1   0         0     41,148  6,201      first_pass
second-pass   4841268   sign-off        +71.6   0     +5.0   0         0     41,177  6,204      second_pass
ir-exp1       4841268   power, IR       --      --    --     0         --    --      --         ir_drop
ir-exp2       fefe7d7   power, IR       +38.7   0     +5.2   0         --    --      --         ir_drop
third-pass    fefe7d7   sign-off        +52.6   0     +4.7   0         0     41,209  6,204      ir_drop
skew-check    fefe7d7   static timing   --      --    +8.0   --        --    --      --         fourth_pass
ir-pad        dd32ac8   power, IR       --      --    --     --        --    --      --         fourth_pass
fourth-pass   dd32ac8   sign-off        +40.1   0     +5.7   0         0     40,216  6,121      fourth_pass
freeze        2762f9b   sign-off        +40.1   0     +5.7   0         0     40,216  6,121      freeze_reports
release       2dd669b   sign-off        +40.1   0     +5.7   0         0     40,216  6,121      release
gating-probe  0d3fc37   sign-off, part  +60.3   0     +7.9   --        0     --      --         release_1_1
release-cand  e91bd22   views           +58.8   0     +7.6   0         0     41,225  6,249      power_r11
release-1.1a  be16b51   sign-off        +58.8   0     +7.6   0         0     41,225  6,249      release_1_1
release-1.1   0b290a0   sign-off        +58.8   0     +7.6   0         0     41,225  6,249      release_1_1
============  ========  ==============  ======  ====  =====  ========  ====  ======  =========  ===================

Placement slacks are with ideal clocks; the hold figure of ``place-w24``
is before the clock tree. ``skew-check`` is the routed third pass timed
with 25 ps of clock-pin skew, and ``ir-pad`` is the same layout fed under
the bumps' pads. ``freeze`` is the first run with the outline as a locked
goal (goals 4 of 4). Its 16 recorded figures equal those of
``fourth-pass``, since the RTL and the flow's results did not change.
``gating-probe`` ran only the sign-off's timing and logic checks, and
failed ``equiv`` and ``rtl``. ``release-cand`` is the clean build whose
views the release kept, and ``release-1.1a`` and ``release-1.1`` rebuilt
it file for file, so its figures are the release run's. ``release-1.1a``
passed the sign-off, but ``make metric-nets`` failed in shift mode, so
``release-1.1`` repeated the whole run after the fix. Cell counts from placement on exclude
taps and fill.
