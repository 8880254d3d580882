../1.3/mend_bench.patch