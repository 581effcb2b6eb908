# Yosys maps flops to DFFHQx4 unless it is barred, and that flop has no scan twin. ABC maps a
# quarter of the cells to SLVT when it may, which is the specification's limit, so SLVT is kept
# for timing repair. The platform assigns DONT_USE_CELLS after the design configuration, so the
# list reaches ORFS on make's command line.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
