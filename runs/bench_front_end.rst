Bench on the design as Yosys reads it
=====================================

The twelve bench runs passed on the RTL in Verilator, but the first mutant run stopped before
drawing any mutant, because with no mutant on the workload failed on the design as Yosys reads it::

    error run: with no mutant on, run test=workload of cgh_tb does not pass on the RTL as Yosys
    reads it: BENCH FAIL, after: MISMATCH at core cycle 28183 (26577.042 ns): tile 0 beat 0
    (row 0, columns 0..7): phase_data 590000000000007f, expected 0edf5fa6e2376c00

The MBIST runs and the register run passed, every run that moves samples failed. Replacing one
module at a time with Yosys's reading of it (``read_slang``, ``proc``, ``flatten``,
``write_verilog``) in the RTL bench showed the difference in ``cgh_field_buffer`` and
``cgh_target_buffer`` alone. Both wrote and read lanes of a word with variable part-selects such as
``word[index[1:0]*32 +: 32]``. Written as packed two-dimensional arrays (``word[index[1:0]]``), both
modules pass the workload in Yosys's reading and in Verilator. The cause inside the front end was
not traced further, and the netlists placed before this change carry the old reading: the
partition is synthesised again from the changed RTL before its results count.
