mutants_part_select: the bench failed on the RTL as Yosys reads it
==================================================================

The first mutant run (`signoff run signoff/malaga_dje.toml --only mutants`, commit 8c903ee) stopped before drawing mutants:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 77 s
     error run: with no mutant on, run test=workload of dje_tb does not pass on the RTL as Yosys reads it:
     BENCH FAIL: 25 results missing after 5000 cycles

Every run with misses failed there, while all runs passed on the RTL itself, also with random initial state. Reading one unit at a time through Yosys passed, and reading the whole slice failed. A monitor on both simulations showed the first difference at the first fill to entries 1 to 3 of a translation word: the register file's write mask was 0xffff000000000000 in the RTL and zero in the Yosys version, so the fill was not written and its probe opened the miss again.

The mask was built as `table_write_mask[16*fill_code[1:0] +: 16] = '1`. Yosys writes that shift as a part-select of a 16-bit constant with a negative start index (0, -16, -32 or -48). The language gives the in-range bits, and Icarus does so, but Verilator 5.046 keeps only the low four bits of the index, so every start reads as 0 (it warns only with SELRANGE). The same logic passes when Yosys lowers the shift to gates before writing it.

The mask is now built field by field with constant selects (commit after c40b25d), with the same function. Then the second run drew its mutants:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - runs passing through the Yosys path
     - 0 of 11 with misses
     - 11 of 11
   * - mutants caught, all modules
     - not drawn
     - 24 of 30 (bar 26)
   * - mutants caught, control logic
     - not drawn
     - at or above its bar

The six survivors over all modules get better tests next. Gate-level simulation was not run, and it reads netlists that Yosys writes the same way, so it needs the same care.
