Runs
====

Each run that decided something has a record in this folder. Slack is the
worst over the modes and corners that the run timed, and overflow is global
routing's last figure ahead of detailed routing; a dash means the run did not
reach or measure it. ``signoff.csv`` holds the figures of the last recorded
sign-off, against which sign-off's record check compares.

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
sign-off,             sign-off       +0.808    0        +0.021   250        0       528,746      ``signoff_176``
176 flows             (PASS)
===================== ============== ========= ======== ======== ========== ======= ============ ===================
