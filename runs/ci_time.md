# CI time and the top-level testbench

## 1 Cause

CI had taken 26.9, 36.3 and 42.4 minutes on the last landings. The top-level
fixture of `tests/test_top.py` paces it: the Verilator build of the design
bench, then the short and faults cases cut at the first echo of cycle 1.
Each part was timed alone at 2d56aa2 on this machine (1-minute load 5 to 22
from other work), with the commands of the fixture.

| Step                                  | Alone      | Inside CI (README, 120cce8) |
|---------------------------------------|------------|-----------------------------|
| Design build, `-j 4`                  | 271 s      | 17.3 min with the stand-in  |
| Stand-in build                        | 30 s       |                             |
| Short case, 28.8 ms simulated         | 806 s      | 24.3 min for both cases     |
| Faults case, 24.0 ms simulated        | 607 s      |                             |
| Stand-in runs, three                  | 52, 23, 22 s |                           |
| Synthesis and packing (`make pack`)   | 439 s      |                             |

Alone, the chain of design build and short case is about 18 minutes. Inside
CI it took over 40, because eight workers with their own Verilator builds
and the synthesis shared the cores with it.

Most of the build was one file. gcc took 183 s to compile
`Vtw_top_tb_tw_top_tb__10.cpp` at -O2, against 3 to 25 s for each other
file. It holds the dp clock's sequential block as one function of 12,961
lines, so the compile group that held it finished 190 s after the rest.

A `perf record` of 90 s of the faults run divides its time as follows.

| Share  | Where                                                             |
|--------|-------------------------------------------------------------------|
| 18.8 % | trigger evaluation of the active region (`_eval_triggers_vec__act`) |
| 21.6 % | active and NBA dispatch, eval loop, timing resume                 |
| 18.2 % | coroutine and delay scheduler, allocation, `std::` trees          |
| 34.1 % | design and bench code inlined into the `tw_top_tb` scope          |
| 4.2 %  | board, SRAM, host and flash models                                |
| 1.8 %  | primitive models (DELAYF, IDDRX2F, PLL and others)                |

Uprobe counts on the running binary gave 4.4 trigger evaluations per time
step. The run is paced by the number of time steps, which the link lanes,
the PLL outputs and the SRAM board set, and not by the cost of any one bench
model. A cheaper bench construct could take off a few per cent at most
(the fork per lane edge of the DELAYF model), and would change the order of
events within a time step, so none was written. `--threads` was not tried,
because it runs only the NBA region in parallel and the IDDRX2F models draw
`$random` in it.

## 2 Fix

The following changes were made, none of them in `rtl/` or in the bench
sources.

| Change | Figure |
|---|---|
| `--output-split-cfuncs 2000` and `-j 8` for the design build | 135 s against 263 s (`-j 8` unsplit) and 317 s (`-j 4`), 289 CPU s of compile against 459 |
| run-time library at `-O2` (`OPT_GLOBAL`) | short case 760 CPU s against 803 |
| split build, short case | 702 CPU s against 803 |
| stand-in runs start after the stand-in build, design runs first in the queue | stand-in runs leave the path |
| `make test` runs `tests/test_top.py` in its own pytest, the other files at nice 10 on seven workers | design build 239 s inside CI |

The logs of the short case from the `OPT_GLOBAL` build and from the split
build are identical to the baseline log line for line, apart from
Verilator's closing wall-clock line. The full-rate harness takes the same
options and builds in 126 s.

## 3 Result

Two clean-clone runs with an empty HOME were made, each on a machine busy
with other work.

| Commit  | Time         | 1-minute load | Top-level pytest | Design build | Other files | Result |
|---------|--------------|---------------|------------------|--------------|-------------|--------|
| 2d56aa2 | 36.3 min     | not recorded  |                  |              |             | pass   |
| a42f12c | 15 min 13 s  | 7.6 to 21.1   | 891 s            | 239 s        | 529 s       | fail   |
| 8f00ec3 | 14 min 17 s  | 15.8 to 33.2  | 838 s            | 224 s        | 764 s       | pass   |

The run of a42f12c failed on `tests/test_release.py`, which looked for the
old single pytest command in `make release`, and that check now looks for
both commands (8f00ec3). In the run of 8f00ec3 the short case took 614 s
(610 CPU s against 803 at 2d56aa2) and the faults case 481 s (477 CPU s
against 607). Both logs match the logs of 2d56aa2 line for line apart from
the paths of their files.

## 4 Not done

The full tier (`make toptest`) was not run. Its build is the build of the
CI tier and its bench is unchanged. The CI times depend on the other work of
the machine, and no run was made on an idle one.
