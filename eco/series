prefetch_off_rtl.patch
prefetch_off_bench.patch
open_tests.patch
xcheck_id.patch
shift_tck.patch
r_outstanding_bench.patch
r_outstanding_rtl.patch
apb_core_reset_bench.patch
apb_core_reset_rtl.patch
mbist_status_code_bench.patch
mbist_status_code_rtl.patch
full_table_merge_bench.patch
full_table_merge_rtl.patch
