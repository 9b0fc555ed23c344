Runs
====

Each run that decided something has a record in this folder. Slack is the
worst over the modes and corners that the run timed; a dash means the run did
not reach or measure it.

===================== ============== ========= ======== ======== ========== ======= ============ ===================
Run                   Stage reached  WNS (ns)  TNS (ns) Hold     Overflow   DRC     Cell area    Record
                                                        (ns)     (tracks)           (um2)
===================== ============== ========= ======== ======== ========== ======= ============ ===================
floorplan trial,      global route   \-        \-       \-       10,115     \-      \-           ``floorplan_trial``
135/50 um channels
floorplan trial,      global route   \-        \-       \-       136        \-      \-           ``floorplan_trial``
210/60 um channels
first timing,         sign-off       +0.787    0        +0.044   0          0       \-           ``first_timing``
192 flows             timing
first whole sign-off, sign-off       +0.787    0        +0.044   0          0       557,232      ``first_signoff``
192 flows
===================== ============== ========= ======== ======== ========== ======= ============ ===================
