# Flow settings that let signals climb to M9, where the top's grid runs;
# scripts/check_floorplan.tcl must fail the layers check on them.
export ASAP7_USE_VT = RVT LVT
MRU_MACROS = fakeram7_256x256 fakeram_32x46 fakeram7_2048x39
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
