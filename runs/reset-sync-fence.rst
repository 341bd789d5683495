Reset synchroniser beside the root gates
========================================

The first clock stage on the striped placement (flow of commit 8230b2f, RTL of 1434a6c)
ended with clk_mc setup at -249.1 ps, where the previous placement had reached -29.4 ps.
Every one of the worst endpoints was a root gate's enable::

    u_clock_bank.u_gate_stage_read.u_icg/ENA  1146.22  1395.35  -249.13
    u_clock_bank.u_gate_lookup.u_icg/ENA      1026.88  1245.06  -218.18
    u_clock_bank.u_gate_tagblock.u_icg/ENA    1025.49  1228.52  -203.03
    u_clock_bank.u_gate_walker.u_icg/ENA      1161.20  1329.58  -168.38
    u_clock_bank.u_gate_axi.u_icg/ENA         1128.20  1271.84  -143.64

Cause
-----

Each path starts at the reset synchroniser's second stage, which opens every gate
through reset. That register hangs at the end of the ungated branch (700 ps at SS) while
the root gates' clocks arrive at about 250 ps, so the path has about 550 ps. The placer
had put the synchroniser at (237, 137) um, in the north-east corner, and the gates sit
in their fence at (90, 78) um. The reset then took ten buffers of the fan-out repair
(about 300 ps) and 200 um of wire before it reached the enable logic.

Change
------

The synchroniser's cells join the clock bank's fence (``clock_bank_members`` in the
floorplan settings), so its output starts beside the gates. The flow was pinned at six
threads at the same time.

============================  ====================  ====================
After the clock stage         Synchroniser free     In the fence
============================  ====================  ====================
Placement clk_mc WNS / TNS    -736.4 ps / -352.0 ns -703.1 ps / -212.0 ns
clk_mc setup WNS              -249.1 ps (126)       0.0 ps (0)
clk_mc hold WNS               -69.1 ps (1,383)      -108.7 ps (379)
hclk hold WNS                 -65.3 ps (22)         0.0 ps (0)
hold buffers inserted         11,781                907
standard-cell area            22,444 um2 (56%)      22,831 um2 (57%)
one routing pass, overflow    2,439                 2,386
============================  ====================  ====================

Slack is from the stage logs, at SS for setup and over SS and FF for hold, with
placement parasitics; endpoint counts are in parentheses. The first column's run was
stopped during the global routing stage, once the second's clock stage had ended.

The hold endpoints left open are scan inputs and a few walker registers, for example
``u_compaction.read_phase_q[0]/SI`` at -108.7 ps. The repair stopped on them
(RSZ-0064) and they were not examined further in this run.

Clock arrivals
--------------

``scripts/clock_report.tcl`` on the second clock-tree database, placement parasitics,
at SS: clk_mc insertion 513 / 656 / 871 ps (min, mean, max), 923 port registers, worst
79.8 ps from the mean (``u_response.stored_q[2]``); hclk worst -208.5 ps
(``u_config.data_index[0]``). At FF: clk_mc 325 / 437 / 598 ps, worst port register
70.2 ps, hclk worst -150.7 ps. The report lists 475 problems at SS and 253 at FF, all of
them registers outside the 30 ps window, so finding B2 stays open.
