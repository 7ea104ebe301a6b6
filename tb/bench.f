tb/kvs_bench_pkg.sv
tb/kvs_reference.sv
tb/kvs_engine.sv
tb/kvs_tests.sv
tb/kvsched_tb.sv
