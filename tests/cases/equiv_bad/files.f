tests/cases/equiv_bad/accumulator.sv
