# Repair and sizing keep to the cells that synthesis may use, and flops stay RVT with a scan twin.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* FAx1_ASAP7_75t_* ICG*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
  DFF*_ASAP7_75t_* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL
}
