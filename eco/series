prefetch_off_rtl.patch
prefetch_off_bench.patch
open_tests.patch
xcheck_id.patch
mbist_status_code_bench.patch
mbist_status_code_rtl.patch
