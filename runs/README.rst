Runs
====

Each run that decided something has a record in this folder. Slack is the
worst over the modes and corners that the run timed, and overflow is global
routing's last figure ahead of detailed routing; a dash means the run did not
reach or measure it. ``signoff.csv`` holds the figures of the last recorded
sign-off of each configuration (``cell_scheduler``, ``cell_scheduler_eco``,
``cell_scheduler_eco_tp``, ``cell_scheduler_eco_mbist``,
``cell_scheduler_revb`` and ``cell_scheduler_revb1``), against which
sign-off's record check compares.

===================== ============== ========= ======== ======== ========== ======= ============ ===================
Run                   Stage reached  WNS (ns)  TNS (ns) Hold     Overflow   DRC     Cell area    Record
                                                        (ns)     (tracks)           (um2)
===================== ============== ========= ======== ======== ========== ======= ============ ===================
floorplan trial,      global route   \-        \-       \-       10,115     \-      \-           ``floorplan_trial``
135/50 um channels
floorplan trial,      global route   \-        \-       \-       136        \-      \-           ``floorplan_trial``
210/60 um channels
first timing,         sign-off       +0.787    0        +0.044   \-         0       \-           ``first_timing``
192 flows             timing
first whole sign-off, sign-off       +0.787    0        +0.044   \-         0       557,232      ``first_signoff``
192 flows
clock closure,        sign-off       +0.814    0        +0.555   \-         \-      \-           ``clock_closure``
192 flows             timing
sign-off,             sign-off       +0.808    0        +0.021   245        0       528,746      ``signoff_176``
176 flows             (PASS)
idle power at every   sign-off       \-        \-       \-       \-         \-      \-           ``idle_power``
corner, 176 flows     scripts
worst paths,          sign-off       +0.808    \-       +0.021   \-         \-      \-           ``worst_paths``
176 flows             timing
margin under the      timing,        +0.678    0        +0.014   \-         \-      \-           ``kit_update_margin``
updated RC, 176 flows updated RC
SRAM views and pins,  SRAM pin       +2.177    \-       +0.235   \-         \-      \-           ``sram_timing``
176 flows             timing
overflow trials (23)  route          \-        \-       \-       0 to 43    0       \-           ``closure_routing``
``signoff_frozen``,   sign-off       +1.309    0        +0.142   2          0       528,518      ``signoff_frozen``
frozen database       (PASS)
margin under the      timing,        +1.012    0        +0.147   \-         \-      \-           ``kit_update_margin``
updated RC, frozen    updated RC
``signoff_eco``,      sign-off on    +0.672    0        +0.163   \-         0       541,532      ``eco``
ECO database          updated kit
                      (PASS)
hand-off views, both  views and      +0.672    \-       +0.142   \-         \-      \-           ``handoff``
databases             their checks
scan capture timing,  timing, three  +1.309    0        -0.347   \-         \-      \-           ``scan_capture``
frozen, first form    modes
sign-off 1.1,         sign-off       +1.309    0        -0.347   2          0       528,518      ``scan_capture``
frozen database       (OPEN, listed)
sign-off 1.1, ECO     sign-off on    +0.661    0        +0.163   \-         0       541,596      ``scan_capture``
database              updated kit
                      (PASS)
hand-off views 1.1,   views and      +0.661    \-       -0.347   \-         \-      \-           ``handoff``
both databases        their checks
release 1.1, release  sign-off with  +0.661    0        -0.347   2          0       \-           ``release_1_1``
bars and clean        release bars;
checkout              clean rebuild
stuck-at patterns,    patterns on    \-        \-       \-       \-         \-      \-           ``atpg``
ECO database          the netlist
release 1.2, clean    sign-off,      +0.661    0        -0.347   2          0       \-           ``release_1_2``
checkout              patterns,
                      hand-off
clock slew, ECO of    ECO route,     +0.655    0        +0.162   \-         0       \-           ``clock_slew_eco``
release 1.2 frozen    timing, clocks
overflow trials,      route          \-        \-       \-       0 to 1,841 0       \-           ``closure_routing``
release 1.3 (38)
sign-off 1.3, frozen  sign-off       +1.497    0        +0.117   1          0       533,482      ``release_1_3``
database              (PASS)
margin under the      timing,        +1.099    0        +0.121   \-         \-      \-           ``kit_update_margin``
updated RC, 1.3       updated RC
sign-off 1.3, ECO     sign-off on    +1.212    0        +0.156   8          0       546,862      ``release_1_3``
database              updated kit
                      (PASS)
stuck-at patterns,    patterns on    \-        \-       \-       \-         \-      \-           ``atpg``
ECO of 1.3            the netlist
ECO checksums and     ECO route on   \-        \-       \-       8, 5, 6    0       \-           ``eco_checksums``
tie check, 1.3,       three frozen
seeds 2 and 7         layouts
sign-off 1.4, frozen  sign-off       +1.497    0        +0.117   1          0       533,482      ``release_1_4``
and kit-update ECO    (PASS, both)   +1.212             +0.156   8                  546,862
SCE grading on the    patterns on    \-        \-       \-       \-         \-      \-           ``atpg``
ECO of 1.3            the netlist
test-point stage      final route,   +1.224    0        +0.156   5, 3, 49,  0       \-           ``release_1_4``
trials, 1.4 (4)       timing                                     3
sign-off 1.4,         sign-off on    +1.201    0        +0.156   1          0       555,240      ``release_1_4``
test-point database   updated kit
                      (PASS)
MBIST stage trials,   final route,   -7.7 to   \-       +0.156   259 to     0       \-           ``release_1_5``
1.5                   timing         +0.539                      875
stuck-at patterns and patterns on    \-        \-       \-       \-         \-      \-           ``atpg``
MBIST program, 1.5    the netlist
sign-off 1.5,         sign-off on    +0.412    0        +0.156   344        0       585,667      ``release_1_5``
MBIST database        updated kit
                      (PASS)
revision B trials,    final route,   +1.023 to \-       -0.164   0 to 19    0       \-           ``release_1_6``
1.6                   timing         +1.609             to
                                                        +0.069
sign-off 1.6,         sign-off on    +1.041    0        +0.066   0          0       582,472      ``release_1_6``
revision B            updated kit
                      (PASS)
revision B1 fix, 1.7  held-mask      +1.115    0        +0.048   0 (fix's   0       \-           ``release_1_7``
                      route, timing                              own)
sign-off 1.7,         sign-off on    +1.041    0        +0.066   \-         0       582,472      ``release_1_7``
revision B1           updated kit
                      (PASS)
sign-off 1.8, six     make signoff,  +1.041    0        +0.066   \-         0       582,472      ``release_1_8``
databases, revision   empty build;
B1's figures          release bars
                      (PASS)
===================== ============== ========= ======== ======== ========== ======= ============ ===================
