rtl.patch
model.patch
bench.patch
checks.patch
