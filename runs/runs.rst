Runs
====

Each row is one run of the flow. Slack is at the slow corner for setup and the fast corner for hold, in the functional mode, in ns. Area is the standard-cell area over a core of 2,561.76 x 1,602.72 um (4.106 mm2). The records named in the first column give the cause and the fix.

======================== ======== ============== ======== ======== ======== ========= ===== ===================
record                   commit   stage reached  WNS      TNS      hold     overflow  DRC   cell area (mm2)
======================== ======== ============== ======== ======== ======== ========= ===== ===================
01_states_per_dye        cb5eee2  synthesis      n/a      n/a      n/a      n/a       n/a   0.495 (K = 2)
02_first_placement       cb5eee2  placement      -0.694   -1.404   n/a      n/a       n/a   0.495 before repair
03_first_route           cb5eee2  detailed route +0.397   0        +0.069   0         5     not recorded
======================== ======== ============== ======== ======== ======== ========= ===== ===================
