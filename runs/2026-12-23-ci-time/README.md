# CI time

CI (`make -j3 test` through `.ci/run`, from a clean clone with an empty HOME)
took 33.4 minutes on 83b6b14. Each recipe's start and end were logged by a
timing shell given to make (`SHELL=`, outside the repository) on later
commits, to find what set the length.

## Testbench builds

Every Verilator build of `tb_top` took about 590 s, nearly all of it in the
C++ compiler. One generated coroutine held 85,206 lines: the `initial`
process that picked the scenario, with every scenario task inlined into it.
Marking tasks `no_inline_task` fails in Verilator 5.046 (`IMPURE`: a
non-inlined task may not reach variables of other modules), so each scenario
now runs in an `initial` process of its own, armed once the plusargs are
read (d887e3a). The largest coroutine of the default build fell to 23,072
lines.

| Build | Before | After |
|---|---|---|
| `generic/tb_top`, idle machine | about 590 s | 48 s |
| `coverage/tb_top`, release run | 3,297 s | 582 s |

The smoke run's block port trace is byte-identical before and after. The
trace scenario was still one process of 75,514 lines, so the build with
`LONG_SCENARIOS` still took 414 s. It now runs in five processes, one for
each group of captures, which hand over the capture settings and the
withheld connection. That build then took 82 s on a lightly loaded machine,
and `top-trace` printed the same log line for line as the coverage run of
the release. `make coverage` from a clean clone of fd0ec90 then took 379 s
in all, every scenario passing and 1,806 of 1,885 lines covered as in the
release.

## Stage order and fault runs

With the builds short, the profile of 19acd19 (1,280 s) showed the
bridge-recovery fault runs (35 runs, 420 s one after another), the
co-simulation's separate smoke run before its negative run, and the
co-simulation starting last among the stages. The top-level fault runs now
go four at a time through `tools/negative_runs.py`, the `test` target lists
the longest stages first, and CI runs the full-size co-simulation once,
with its negative checks after the honest ones (01ff57e).

| Stage (seconds) | 19acd19 | 01ff57e |
|---|---|---|
| `mutants` | 788 | 733 |
| `top-smoke` | 714 | 403 |
| `cosim` | 461, from 818 s | 430, from 0 s |
| `top-compare` | 277 | 284 |
| `handoff` | 328 | 255 |
| Whole CI | 1,280 | 1,033 |

Both profiled runs shared the machine with co-simulation runs of other
work. The planted faults now set the length: the two bridge faults each
run `make unit` (about 200 s), which does not compile the bridge, before the
top-level build that catches them.

| Commit | CI | Machine |
|---|---|---|
| 83b6b14 | 33.4 min | beside the end of a release run |
| 19acd19 | 21.3 min | beside a co-simulation run |
| 01ff57e | 17.2 min | beside up to six co-simulation runs |
| 53e1e25 | 14.4 min | beside one `cosim-long` run |
| d8d6097 | 14.8 min | beside one `cosim-long` run |
| 152d6b2 | 18.1 min | beside `soak-release` and `soak-plant` |
