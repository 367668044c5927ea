prefetch_off_rtl.patch
prefetch_off_bench.patch
open_tests.patch
xcheck_id.patch
full_table_merge_bench.patch
full_table_merge_rtl.patch
