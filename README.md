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

The design is not signed off. See *Status* below.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Stream rate (`bench_stream_msps`) | at least 230 MS/s | not measured yet | |
| Placed WNS, slice, slow corner | no worse than -0.43 ns at placement | not measured yet | |
| Placed WNS, top, slow corner | no worse than -0.43 ns at placement | not measured yet | |
| Setup uncertainty smp_clk / reg_clk | 0.26 ns / 1.2 ns, hold 0.05 ns | in the SDC | |
| Slice utilization | 52% | not measured yet | |
| Static IR drop | 0.6% slice, 1.0% top at peak | not measured yet | |
| Clamps | every slice output clamped | not measured yet | |
| Power cycle on the final netlist | no unknown, exact dumps | not run yet | |

## Layout

The layout picture will stand here once a level is placed.

## Status

Closed: nothing yet.

Open: everything in the table above, and the whole sign-off of both levels.

## Using the repository

The tools that the flow needs are listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.
The sign-off command `signoff` is required; only its verdict SIGNOFF PASS at
both levels signs the design off.

The test command, run by CI, is `make ci`.

Documents are in `doc/`: the specification, the interface, the physical plan,
the design review, the test plan and the integration notes.
