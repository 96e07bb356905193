Runs
====

Every run that decided something, newest last. Slacks are at the slow
corner (setup) and the worst corner (hold), in ps; area is standard-cell
area. A record of each run stands beside this table where one is named.

===============  ========  ==============  ======  ====  =====  ========  ====  ======  =========  ===================
run              commit    stage reached   WNS     TNS   hold   overflow  DRC   cells   area um2   record
===============  ========  ==============  ======  ====  =====  ========  ====  ======  =========  ===================
trial-w8         179d36f   synthesis       --      --    --     --        --    27,755  6,374      trial_synthesis
trial-w16        179d36f   synthesis       --      --    --     --        --    31,484  6,877      trial_synthesis
trial-w24        179d36f   synthesis       --      --    --     --        --    35,136  7,375      trial_synthesis
place-w16        179d36f   placement       +48.9   0     --     --        --    34,050  --         placement
place-w24        ca2f007   placement       +59.6   0     -8.0   --        --    38,084  --         placement
route-a          ca2f007   global route    +42.3   0     +10.0  0         --    --      --         routing
route-b          ca2f007   detailed route  --      --    --     0         642   --      --         routing
first-pass       367b3fb   sign-off        +67.9   0     +6.1   0         0     41,148  6,201      first_pass
second-pass      4841268   sign-off        +71.6   0     +5.0   0         0     41,177  6,204      second_pass
ir-exp1          4841268   power, IR       --      --    --     0         --    --      --         ir_drop
ir-exp2          fefe7d7   power, IR       +38.7   0     +5.2   0         --    --      --         ir_drop
third-pass       fefe7d7   sign-off        +52.6   0     +4.7   0         0     41,209  6,204      ir_drop
skew-check       fefe7d7   static timing   --      --    +8.0   --        --    --      --         fourth_pass
ir-pad           dd32ac8   power, IR       --      --    --     --        --    --      --         fourth_pass
fourth-pass      dd32ac8   sign-off        +40.1   0     +5.7   0         0     40,216  6,121      fourth_pass
freeze           2762f9b   sign-off        +40.1   0     +5.7   0         0     40,216  6,121      freeze_reports
release          2dd669b   sign-off        +40.1   0     +5.7   0         0     40,216  6,121      release
gating-probe     0d3fc37   sign-off, part  +60.3   0     +7.9   --        0     --      --         release_1_1
release-cand     e91bd22   views           +58.8   0     +7.6   0         0     41,225  6,249      power_r11
release-1.1a     be16b51   sign-off        +58.8   0     +7.6   0         0     41,225  6,249      release_1_1
release-1.1      0b290a0   sign-off        +58.8   0     +7.6   0         0     41,225  6,249      release_1_1
r12-function     2d129d6   sign-off, part  --      --    --     --        --    --      --         release_1_2
r12-counters     d86de6b   final layout    +35.8   0     +6.3   0         0     41,030  --         power_r12
r12-chains-a     4777e7c   final layout    +27.3   0     +7.0   0         0     38,327  --         release_1_2
r12-tree-a       2868218   final layout    +45.8   0     +7.6   0         0     38,085  --         release_1_2
r12-recovery-a   5a93edd   views           +46.4   0     +7.7   0         0     38,049  --         release_1_2
r12-chains       4777e7c   final layout    +41.8   0     +7.7   0         0     38,192  --         power_r12
r12-tree         2868218   final layout    +62.1   0     +8.2   0         0     38,100  --         power_r12
r12-recovery     5a93edd   final layout    +52.6   0     +7.9   0         0     38,101  --         power_r12
r12-leaves       659d149   views           +56.0   0     +6.7   0         0     38,132  --         power_r12
release-1.2a     06f58c8   sign-off        +66.2   0     +5.8   0         0     38,132  5,974      release_1_2
r12-sram-hold    9dfbcb9   views           +56.0   0     +6.7   0         0     38,161  --         release_1_2
release-1.2      d264bbf   sign-off        +66.2   0     +5.8   0         0     38,161  5,977      release_1_2
release-bars     d264bbf   sign-off bars   +66.2   0     +5.8   0         0     38,161  5,977      release_1_2
r13-balance      a67ef8f   views           +46.9   0     +8.3   0         0     38,120  --         power_r13
r13-spares       9a21167   views           +39.9   0     +9.2   0         0     38,355  --         release_1_3
r13-range        35f6827   views           +43.8   0     +9.8   0         0     38,373  --         release_1_3
r13-energy       a0ea5be   views           +42.5   0     +7.1   0         0     38,365  --         release_1_3
release-1.3      4bc2d79   sign-off        +53.2   0     +6.6   0         0     38,365  6,018      release_1_3
eco-try-a        --        ECO layout      +49.8   --    --     --        0     38,355  --         eco_llr_neg
eco-try-b        77a0d67   ECO layout      +127.5  --    --     --        0     38,355  --         eco_llr_neg
eco-1.4a         3d98f29   ECO sign-off    +53.2   0     +6.6   0         0     38,365  6,018      eco_llr_neg
release-1.4      bfe6c40   sign-off, both  +53.2   0     +6.6   0         0     38,365  6,018      eco_llr_neg
r20-first        --        views           +55.6   0     +9.6   0         0     38,439  --         release_2_0
r20-window       --        clock tree      --      --    --     --        --    38,253  --         release_2_0
r20-skew         --        views           +59.7   0     +9.3   0         0     38,445  --         release_2_0
r20-reserve-lay  --        views           +127.3  0     +10.7  0         0     38,225  --         release_2_0
r20-reserve-syn  --        views           +41.3   0     +8.7   0         0     38,277  --         release_2_0
r20-handoff      080b7b5   views           +41.4   0     +8.8   0         0     38,273  --         release_2_0
r20-reserve-tap  --        views           +20.5   0     +8.7   0         0     38,425  --         release_2_0
r20-pins         --        views           +35.7   0     +10.3  0         0     38,310  --         release_2_0
r20-candidate    ae31139   views           +52.8   0     +9.6   0         0     38,300  --         release_2_0
release-2.0      6f8f65a   sign-off        +67.2   0     +9.3   0         0     38,632  6,038      release_2_0
r20-bars         6f8f65a   sign-off bars   +67.2   0     +9.3   0         0     38,632  6,038      release_2_0
ns-place         8bcf956   placement       +46.9   0     -7.0   --        --    37,907  --         release_2_1
ns-first         b5e342b   views           +77.8   0     +9.4   0         0     38,647  --         release_2_1
ns-aim           5ca44b4   views           +77.8   0     +9.4   0         0     38,647  --         release_2_1
ns-signoff-a     540822d   sign-off        +86.5   0     +9.6   0         0     39,068  6,110      release_2_1
ns-eco           9c45890   views           +77.8   0     +8.4   0         0     38,647  --         release_2_1
ns-signoff       7c3d1ae   sign-off        +86.5   0     +7.6   0         0     39,076  6,111      release_2_1
ns-recover       --        views           +29.5   0     +8.6   0         0     39,080  --         release_2_1
ns-unbuffered    --        views           +29.2   0     +8.4   0         0     38,649  --         release_2_1
ns-dense         --        views           +22.8   0     +9.6   0         0     38,905  --         release_2_1
ns-dense-unbuf   --        views           +29.4   0     +9.5   0         0     37,944  --         release_2_1
ns-candidate     e493797   views           +23.1   0     +9.6   0         0     38,905  --         release_2_1
release-2.1a     e4a5f70   sign-off        +32.4   0     +9.3   0         0     38,905  6,053      release_2_1
release-2.1      e4a5f70   sign-off        +32.4   0     +9.3   0         0     38,905  6,053      release_2_1
ns-bars          e4a5f70   sign-off bars   +32.4   0     +9.3   0         0     38,905  6,053      release_2_1
===============  ========  ==============  ======  ====  =====  ========  ====  ======  =========  ===================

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

The release 1.2 rows up to ``r12-sram-hold`` give the router's own last
slacks (the sign-off's for ``release-1.2a`` and ``release-1.2``).
``r12-function`` ran only the sign-off's function checks. The runs ending
in ``-a`` had a restitch that moved one functional load per affected
chain, and their final netlists were not equal to the RTL; the rows
without it are the same commits built again with the fix of 659d149.

The release 1.3 rows up to ``r13-energy`` give the router's own last
slacks, and ``release-1.3`` the sign-off's. ``r13-spares`` stopped at the
chain view, which took the unused spare flops for flops on no chain, and
was taken on to its views with the fix of 174ba18, which changes no layout
file. ``r13-range`` was dropped for its register skew (26.1 ps at SS
against 25). ``release-1.3`` rebuilt the layout of ``r13-energy`` file for
file. Cell counts from release 1.3 on include the 299 spare cells.

The ECO rows of release 1.4 give the worst ``sb_llr`` slack at SS by the
router's timing for ``eco-try-a`` and ``eco-try-b``, which ran on the
database of ``r13-spares``; ``eco-try-a`` was a working copy of the script
before the buffer beside the flop, and was not committed. ``eco-1.4a`` ran
the ECO's sign-off on the database of ``r13-energy`` and failed only its
record check, for want of a row for the ECO's configuration. ``release-1.4`` is ``make signoff`` from a clean checkout: release
1.3 again, then the ECO with its own sign-off, both passing; its figures
are the ECO's.

The release 2.0 rows give the router's own last slacks, from builds of the
working tree with ``make views THREADS=4``; the record names what each one
changed. ``r20-window`` went as far as the tree stage. ``r20-handoff`` is
commit 080b7b5 and ``r20-candidate`` commit ae31139, whose layout the
release run rebuilt. Cell counts include the 299 spare cells, and are
the tree stage's for these rows: on the same layout as ``r20-candidate``
the release run counts 38,632 placed cells, with the hold buffers of the
router and the ECO stage. ``release-2.0`` is ``make signoff`` from a clean
checkout, with the sign-off's slacks, and ``r20-bars`` the ``--release``
bars on its build.

The release 2.1 rows are the north-south derivative, built with ``make
OUTLINE=ns`` in ``build/ns`` on the east-west build's synthesis.
``ns-place`` stopped at placement (ideal clocks; the hold figure is before
the tree). ``ns-aim`` changed only the tree stage's aim and gave the same
final layout as ``ns-first``, file for file; their cell counts are the
tree stage's, and the final layout holds 39,068 cells. ``ns-signoff-a`` is
``make ns-signoff`` on that layout, with the sign-off's slacks; it was
stopped during the reports that follow the skew and output-path checks.
``ns-eco`` adds the ECO stage's skew repair, and ``ns-signoff`` is ``make
ns-signoff SIGNOFF_ARGS=--record`` on its layout, which wrote the
``tcd-ns`` rows of ``runs/signoff.csv``. ``ns-recover``, ``ns-unbuffered``, ``ns-dense`` and
``ns-dense-unbuf`` are the power attempts, each built in a folder of its
own from working copies of commit dd4a5e3 with the ECO stage's power
recovery added; their slacks are the ECO stage's and their cell counts the
final layout's. ``ns-candidate`` is the flow of commit e493797 built in
the working tree, whose hand-off views commit e4a5f70 keeps.
``release-2.1a`` and ``release-2.1`` are ``make signoff
SIGNOFF_ARGS=--record THREADS=4`` from clean checkouts of commit e4a5f70,
with both outlines side by side; their rows give the derivative's figures.
The first checkout stood where the sign-off found no lock to compare, so
the run was made again in a checkout beside the project's own folder.
``ns-bars`` is the ``--release`` bars of ``signoff/tcd_ns.toml`` on the
build of ``release-2.1``.
