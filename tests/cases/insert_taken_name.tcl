set patch_nets {
  {case_net_0}
}
set patch_registers {
}
set patch_cells {
  {{_045508_} sg13g2_inv_1 {A {old {{_000920_}}} Y {new {case_net_0}}}}
}
set patch_rewires {
}
