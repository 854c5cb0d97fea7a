# Return path seeds

Out of context on seeds 1 to 3, the return path of e83eb7c (RTL of 1fef78b)
reaches 136.84, 134.72 and 136.43 MHz against 133 MHz. Seed 3 is 2.3 MHz
below the 138.73 MHz that 85d0b28, before the held runs, reached on that
seed. Three changes to the framer and encoder were timed against it, and
both commits were timed on six more seeds to see how far one netlist moves.
None of the changes is in the design.

Every figure below comes from `runs/return-path-seeds/run.sh COMMIT
[PATCH]`, which exports the commit, applies the trial form and runs the
unit's own `tb/unit/return/timing.sh` (synth_ecp5 -nowidelut, nextpnr-ecp5
--out-of-context --placer static --freq 133) on seeds 1 to 9 side by side.
The trial forms are form-1.patch to form-3.patch beside the script, against
e83eb7c. Seeds 1
to 3 of both commits gave the same figures as their earlier runs, so the
flow is repeatable seed by seed.

## Trial forms

1. Next input ready and cut-through owed flag each worked out for both
   values of their latest select, the close and the open cut-through frame,
   and picked last. The owed flag after a piece came from thermometers of
   the owed count and the group's bytes left instead of the piece size.
2. The owed flag alone worked out with and without an open cut-through
   frame, as the RTL allows no piece outside one and no open or close before
   cut-through bytes inside one. The encoder's header step follows the
   header steps alone instead of the item's completion, because the step is
   0 outside page headers and trailers. A simulation assertion in the
   encoder checks that.
3. Form 2, with the next input ready built from fit flags that compare
   every added size with each base from registers, picked by the size and
   then by the close. The split and room terms are worked out without the
   close and picked by it last.

`runs/return-path-seeds/equivalence.sh e83eb7c PATCH` matches the framer's
flops by name and proves, with yosys equiv_simple and equiv_induct, that
every output and next state of the patched framer equals that of e83eb7c.
It passes for forms 2 and 3. Form 1 leaves cut_owing and
ready_next_cycle unproven, because its thermometer tests are equal only in
states where the owed count's cap flags match the count and a group holds at
most 4 bytes, so that form was checked by timing alone. The encoder change
of forms 2 and 3 is not in that proof. With form 2, `tb/unit/return/run.sh`
ended 23 passed, 0 failed, its two listed misses failing as listed, and the
new assertion never fired. A planted fault, form 2 with `write_split`
deleted from its owed flag, fails the proof:

```
  Unproven $equiv ...: \cut_owing_gold \cut_owing_gate
FAIL return_framer of planted-equiv.patch differs from e83eb7c or is not proven
```

## Results

| Commit or form | LUT4 | Seeds 1 to 9 (MHz) | Mean | Lowest | Seeds at 133 MHz or more |
|---|---|---|---|---|---|
| 85d0b28 | 2,672 | 136.65, 130.38, 138.73, 138.48, 130.87, 130.79, 141.08, 134.52, 131.03 | 134.73 | 130.38 | 5 |
| e83eb7c | 2,778 | 136.84, 134.72, 136.43, 132.29, 143.80, 138.50, 126.79, 138.14, 132.40 | 135.55 | 126.79 | 6 |
| Form 1 | 2,795 | 129.75, 123.62, 128.92, 127.40, 136.89, 127.32, 128.11, 129.87, 129.82 | 129.08 | 123.62 | 1 |
| Form 2 | 2,764 | 139.49, 137.57, 136.76, 133.71, 132.87, 132.33, 130.24, 141.08, 135.96 | 135.56 | 130.24 | 5 |
| Form 3 | 2,786 | 136.71, 134.70, 140.94, 136.41, 128.12, 129.77, 131.73, 134.61, 133.30 | 134.03 | 128.12 | 6 |

One netlist spans 17 MHz over nine seeds (e83eb7c, 126.79 to 143.80 MHz),
with a standard deviation of 3.5 to 4.8 MHz for every row. The critical
paths of e83eb7c end at a different register on most seeds:

```
seed 1: 136.84 MHz, framer.dropping -> framer.ready_next_cycle.DI, 9 logic cells
seed 3: 136.43 MHz, group_stage.out_data -> framer.cut_owing.DI, 9 logic cells
seed 4: 132.29 MHz, framer.fill_cut -> framer.frame_failed.CE, 9 logic cells
seed 7: 126.79 MHz, encoder.bits_left -> encoder.slot_count.M, 9 logic cells
seed 8: 138.14 MHz, framer.frame_buffer DOB13 -> framer.slot_word WD, 3 logic cells
seed 9: 132.40 MHz, framer.fill_cut -> framer.entry_valid.CE, 9 logic cells
```

Of the 45 critical paths in the table, 38 are 8 or 9 logic cells deep. Most
run through the framer's close and open decisions, from its frame and entry
state or from the registered encoder group, and the rest from the encoder's
bit fill through its output slot count or skid enable. Forms 1 and 2 take
the paths they aim at off the top, and paths of the same depth to other
registers set the figure instead. With form 3 the input ready still ends the
critical path on seeds 2 and 7. Form 1 is slower on eight seeds. Its late
selects add fanout to the close decision, which then ends up deeper in the
frame flag's reset and the head entry's enable.

Form 3 is faster than 85d0b28 on each of seeds 1 to 3, and form 2 on seeds
1 and 2. Over nine seeds, form 2's mean equals that of e83eb7c and form 3's
is 1.5 MHz lower. A form picked for its seed 3 figure is not expected to
gain anything in the routed device, where placement differs again, so
e83eb7c stays as it is. Its mean over nine seeds is 0.8
MHz above that of 85d0b28, but seed 3 stays 2.3 MHz below there. The
return path misses 133 MHz on seeds 4, 7 and 9 (126.79 MHz at worst), as
85d0b28 does on seeds 2, 5, 6 and 9. Only seeds 1 to 3 are in the unit
timing check. A larger gain would need the framer's frame and entry
decisions spread over two cycles, which changes the frame timing that the
specification's rate and latency arithmetic rely on.

Not run: the top-level suite and the routed device on any form. The
parser was not timed on more seeds.
