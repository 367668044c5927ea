prefetch_off_rtl.patch
prefetch_off_bench.patch
open_tests.patch
xcheck_id.patch
r_outstanding_bench.patch
r_outstanding_rtl.patch
