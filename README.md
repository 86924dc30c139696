# Radiometer back end

The digital back end of a four-receiver pseudo-correlation radiometer in IHP
SG13G2 at 115 MHz. Four identical slices (`radiometer_slice`) on the switched
supply `VDD_SW` correct, separate, detect and integrate the channelized samples
of each receiver into difference, total power and cross spectra. The top
(`radiometer_backend`) on `VDD` collects their dumps into a readout buffer,
streams them on a 32-bit AXI4-Stream link, adapts each channel's gain to null
its cross product, keeps the master coefficient table through slice power-off
and sequences the slices' supply. Each slice holds four two-port SRAMs and the
top four single-port SRAMs.

![Top layout: four slices along the south edge, the top's logic and SRAMs in
the west leg, the notch at the northeast corner](doc/images/radiometer_backend.png)

**Release 1.1.** The top now answers a regulator fault: a loss of
`power_good` while the slices are up closes the clamps within three `smp_clk`
edges and powers the slices down, a power-up that the regulator does not
answer within `POWER_TIMEOUT` is abandoned, and `POWER_FAULTS` and
`STATUS[14]` report both (specification, *Power sequence*). The change is a
functional ECO on the routed top of release 1.0 (`make eco`): the 1.0 RTL,
benches and flow stay as they are, the patches in `eco/` give release 1.1's
sources, and the slice is unchanged. The sign-off command gives SIGNOFF PASS
for `radiometer_slice` and for the ECO's configuration
(`signoff/radiometer_backend_eco.toml`: the top's locked limits, a frozen
table that keeps the ports, pins, outline, TopMetal2 grid and every 1.0
cell's place, and the ECO's own goals). `make signoff` from a clean checkout
of commit `33a42b8` rebuilt the slice, the 1.0 top and the ECO, gave SIGNOFF
PASS for both configurations, reproduced every recorded figure, and passed
every own check on the ECO's layout (`runs/make_signoff.rst`). This is
release 1.1 (tag `release-1.1`). Release 1.0 stays buildable from its tag
`release-1.0`.

## Targets and results

Top figures come from the ECO's whole sign-off run with `--record` at commit
`c16bb0d` (runs record `runs/eco_release_1_1.rst`) and from the project's own
checks on the same layout; the slice's from its whole run in
`runs/slice_outline.rst`. The TopMetal2 slits that the GDS gained afterwards
(`5393bcf`) change no figure of the database, and the clean run at `33a42b8`
reproduced all of them.

| Target | Specification | Result | Status |
|---|---|---|---|
| Stream rate (`bench_stream_msps`) | at least 230 MS/s | 230.02 MS/s | met |
| Setup, every mode and corner | uncertainty 0.26 ns (smp_clk), 1.2 ns (reg_clk) | slice +1.144 ns, top +0.212 ns | met |
| Hold, every mode and corner | uncertainty 0.05 ns | slice +0.066 ns, top +0.089 ns | met |
| Flat timing across the hierarchy, both corners, four modes | no negative slack | setup +0.299 ns, hold +0.059 ns | met |
| Slice utilization | 52% | 51.81% | met |
| Slice outline | at most 1,415,000 um2 | 884.64 x 1,598.94 um, 1,414,486 um2 | met |
| Top outline, notch included | at most 9,350,000 um2 | 3,739.68 x 2,493.12 um, 9,323,464 um2 | met |
| Static IR, slice | 0.6% at peak | VDD_SW 0.066%, VSS 0.072% | met |
| Static IR, top | 1.0% at peak | VDD 0.17%, VDD_SW 0.60%, VSS 0.63% | met |
| Static IR, both levels at 1.25 times peak | 2% | VDD_SW 0.83%, VSS 0.87% | met |
| Mutants caught, all / control | 85% / 70% | slice 96.7% / 90%, top 90% / 85% | met |
| ECO cells added / removed / moved | at most 1,000 / 150 / 0 | 928 / 131 / 0 | met |
| ECO nets rerouted | at most 2,000 | 1,700 | met |
| Clamps closed after `power_good` falls | within 50 ns | by the third `smp_clk` edge in the gate-level fault case, and the clamp net within one period: under 34.8 ns | met |
| Every slice output clamped, one enable register | 452 clamps | 452 clamps, 1 register | met |
| No top cell on VDD_SW | none | none | met |
| Power cycle on the final netlists, with a fault in the middle of a dump | no unknown, table kept, exact dumps after the restart | passes | met |
| Scan shift through every chain | 4 per slice, top by clock | 21 chains shift | met |
| TopMetal2 spacing (TM2.bR) and slits (Slt.c.TM2) | 5 um beside lines over 5 um wide; no plate over 30 um unslotted | 0 pairs; 0 plates | met |
| Timing views against flat timing | within 25 ps | slice 1.6 ps, top 13.0 ps (both pessimistic) | met |
| DRC and LVS | no marker | pass at both levels (main deck), top on its slitted GDS | met |
| Kit's extra DRC rules, run once on each level | no marker | slice pass; top pass with TopMetal2 slits (1.0's grid gave 6 Slt.c.TM2) | met |
| Sign-off verdict | SIGNOFF PASS | slice and ECO: PASS | met |

## Status

Closed:

- Specification, interface, integration notes and design review of release
  1.1 (rows E1 to E4 and the test-mode limit), reference model, RTL patch,
  bench runs of the fault against the model, own benches for the fault
  counters and for a fault in the power cycle at gate level.
- The ECO on the 1.0 routed top, with its own sign-off configuration and
  goals, SIGNOFF PASS, and the hand-off views of the top rebuilt from its
  database with the abstract equal to release 1.0's (`doc/handoff.rst`).
- The kit's extra DRC rules, run once on each level with the main deck: the
  slice passes, and the top passes once its six wide TopMetal2 buses carry
  slits (`runs/extra_drc_rules.rst`).
- `make signoff` from a clean checkout, with every own check passing.

Open and known limits (none is a sign-off item):

- The plan expected 250 to 450 added cells; the ECO adds 928, of which 156
  are fanout buffers on 1.0 nets and some 600 are gates of the netlist update
  (`runs/eco_release_1_1.rst`). Its goals were set from that first trial.
- The 1.0 top's GDS keeps its six Slt.c.TM2 markers of the extra rules, since
  release 1.0 is frozen; `signoff/pending` lists them for that configuration,
  and release 1.1's GDS passes with its slits.
- The kit's density rules were run on neither level; chip integration must
  run them on the filled chip (`doc/handoff.rst`).
- The TopMetal2 slits are in the GDS only; the database, DEF and the IR run
  do not see them.
- Three top mutants of the draw and three control mutants survive, each
  explained in the test plan; the new one is caught by an own bench. The
  sign-off counts the fault runs as a second bench, because the bench holds
  twelve runs at most; a release run would count only the twelve.
- While `test_mode` is high the clamps hold, so a regulator trip during a
  scan test is not clamped (specification, *Test modes*).
- The top's IR run draws each slice's current at the centre of each of its
  supply pins and ties those centres together, while the slice's own run
  feeds every pin as an ideal source, so differences in voltage between one
  slice's pins are counted at neither level (`runs/top_grid_ir.rst`).

The RTL of release 1.0 is frozen from commit `1aa177c` on, with one change
for a failing test (`e89aeff`, design review F2). Release 1.1 changes it only
through `eco/rtl.patch`.

## Using the repository

The tools that the flow needs are listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
The sign-off command `signoff` is required; only its verdict SIGNOFF PASS signs
the design off.

The test command, run by CI, is `make ci`; it also runs the release 1.1
checks (patched sources, the bench with its fault runs, coverage and
mutants on the ECO's configuration, synthesis, clamps and constraints). On a
clean clone with an empty HOME it passed 15 of 15 checks in 18 minutes. The
top's coverage and mutants run on release 1.1's sources only, since release
1.0's RTL and bench are frozen; its bench runs stay.
`make signoff` rebuilds the slice, the 1.0 top and the ECO from scratch,
runs the sign-off command on the slice and on the ECO's configuration (the
top's IR run takes each slice's power from the slice's own whole run), then
the project's own checks on the ECO's layout (`make eco_checks`: clamps,
TopMetal2 spacing, coverage and slits, top supplies, four-state reset, BIST
with planted faults, fault runs of the bench, power cycle with a fault, fault
counters, scan shift, flat timing, views and their abstract against 1.0's,
timing views against flat timing, IR maps) and `make own_cases`, which shows
each own check failing on its bad input. `make eco_views` builds the top's
hand-off views from the ECO's layout, `make views LEVEL=radiometer_slice` the
slice's, and `make picture LEVEL=...` draws a final layout.

Documents are in `doc/`: the specification, the interface, the physical plan,
the design review, the reference model, the test plan, the integration notes
and the hand-off notes.
