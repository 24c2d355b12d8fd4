# Scan shift simulation

We shift a random stream through all 16 chains of the stitched gate-level netlist at once and
check that every `scan_out` repeats its own `scan_in` after exactly the chain's length. The
netlist is written from an OpenROAD database, simulated in Icarus with four-state values, and
judged by `scripts/scan_shift.py`.

## How it works

The script first traces each chain in the netlist from `scan_in[i]` through buffers, inverters
and scan flops to `scan_out[i]`. This gives the chain's length, its inversion parity (one per
SDFH, because the flop has only QN, and one per inverter) and the clock of every flop. Chain
15 must be entirely on `clk_fabric` and the others on `clk_router`, every scan flop must be in
exactly one chain, and no chain may break, fork or end at another chain's port.

The testbench then holds the shift mode of the specification (section "Clocks, resets, scan
and modes"): `scan_en` and `scan_mode` at 1, both resets released, every other input low.
`scan_mode` bypasses the reset synchronizers and opens the clock gates. Each 10 ns cycle
gives one pulse on `clk_router` and then one on `clk_fabric`. A flop on the wrong clock then
adds no delay to its chain and shows up as a length error, except for a `clk_router` flop at
the end of chain 15 or a `clk_fabric` flop at the start of another chain, which shift normally
and are caught by the trace alone. The run lasts twice the longest chain plus 64 cycles, so at
least the longest chain plus 64 bits are compared at every output.

For each chain we search for the smallest delay and polarity at which `scan_out` follows
`scan_in` over the rest of the run. A chain passes when that delay and polarity equal the traced
length and parity and no X or Z appears after the first traced-length cycles. Flops start at X
in the simulation, so a flop that never receives shifted data keeps X in the output.

Cell models are generated in the build folder at run time. The combinational cells come from
the Liberty functions through Yosys `read_liberty`. The scan flop, the plain and set/reset flops
and the clock gate are our own models in `sequential_cells.v`, and the memories use the
models in `sim/`. A cell with no model stops the run.

## Running it

| target | expected result |
|---|---|
| `make scan-shift SCAN_DESIGN=<odb>` | pass; the report is `build/scan/shift/scan_shift.rpt` |
| `make scan-shift SCAN_NETLIST=<file.v>` | the same on a netlist written elsewhere |
| `make scan-shift-bad` | the script refuses two broken copies of the netlist (two SI connections swapped, one SI tied low), and the simulation itself reports the mismatch |
| `make scan-shift-inverted` | pass on a copy with an inverter in front of one SI, that chain showing one inverter and the opposite polarity |

`SCAN_DESIGN` defaults to the routed database of the flow. `SCAN_BUILD` moves the build
folder. Each simulation of the full design takes about 4.5 minutes in one thread, so the three
targets are best run together with `make -j3`. The copies are made by `edit_chain.py`, which
picks the flops by their place in the netlist.

## Report

A passing chain reads like this:

```
chain  clock       flops  inverters       expected       measured  X cycles  result
   15  clk_fabric    107          0        107 odd        107 odd         0  pass
```

`expected` is the traced length and parity, `measured` the delay and polarity found in
simulation, and `X cycles` counts unknown outputs after the traced length. A failing chain
names its structural fault and which `scan_in`, if any, its output follows.

## Limits

The simulation has zero delay, so shift timing and hold are left to static timing in the
shift mode. Only shift is exercised: capture, the change of `scan_en` and the functional
inputs are not. Our sequential models follow the Liberty functions but have not been checked
against the kit's transistor netlists.
