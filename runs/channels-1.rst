channels-1: the SRAM columns closer together for the 1.1 GHz grade, not kept
============================================================================

In the 1.2 picture the logic fills the west three fifths of the core, and the three SRAM columns stand east of it with a channel of 16.2 um west of each column, which placement may fill to 15% only.
The trial asked whether columns closer together, with the channels they free given to the logic, shorten the grade's worst paths.
The specification keeps at least 15 um of rows west of each column for the SRAM drivers, the read buffers and the hold buffers at the macro inputs, so the columns can come at most 1.08 um closer each (a channel of 15.12 um, on the site grid).
The trial therefore moved them that far and let placement fill the channels to 30% in place of 15%.
It was built in a scratch copy of commit 740ce25, with only ``macro_channel`` and ``channel_density`` changed in ``flow/settings.tcl``, from the grade's own synthesis, through the ECO stage and GDS, and judged with ``signoff run signoff/vxu_1g1.toml --only parasitics,slack,power`` and ``make GRADE=1g1 grade-paths GRADE_PATHS_LIMIT=100``.
A placement with only the density changed (channels of 16.2 um) was run as well.

=============================  ===================  ===================  ===================
figure                         grade as built       columns 1.08 um      channels filled to
                               (16.2 um, 15%)       closer, 30%          30% only
                               signoff-11
=============================  ===================  ===================  ===================
setup at placement             +80.9 ps             +100.6 ps            +100.0 ps
overflow at placement          52                   15                   36
setup after the tree           +63.3 ps             +8.9 ps              not run
setup after global routing     +44.3 ps             +48.9 ps             not run
overflow at global routing     666                  103                  not run
cell area after routing        4,761.9 um2          4,788.2 um2          not run
setup at SS, sign-off          +54.8 ps             +60.3 ps             not run
hold at FF, sign-off           +7.85 ps             +7.74 ps             not run
power in the workload          53.523 mW            53.661 mW            not run
=============================  ===================  ===================  ===================

The 20 ps that placement showed came from the fuller channels, not from the columns' 1 um, since the density alone gave the same.
The tree then took most of it back, and after routing and extraction the trial kept 5.5 ps of setup for 0.138 mW and 26 um2 more.

The paths say why.
On the grade's layout every endpoint within 100 ps lies in the add pipe (27) or at a port (1), and the add pipe's paths spend 0.3% (inside the pipe) and 1.1% (from the operand registers) of their delay in wires: they are 13 to 21 cells of carry-save and end-around-carry logic, and no placement shortens them.
No path from copies B or C, no SRAM read and no working-file read port is within 100 ps of failing at 909 ps.
In the trial 48 store-data outputs came within 100 ps (worst +66.0 ps, 9.0% of it in wires) where the grade has one such port path; that was not traced further.

The columns stay where release 1.1 put them, and the gain of the trial was not judged enough to keep: +5.5 ps on a margin of +54.8 ps, against more power and area on a grade whose goals weigh power.
