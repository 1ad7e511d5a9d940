# A DEF with 30% SLVT cells: vt-mix must fail
CASE_TARGET = vt-mix
CASE_EXPECT = FAIL vt mix: SLVT
VT_MIX_DEF = $(CHECK_ROOT)/tests/cases/vt_mix_slvt.def
