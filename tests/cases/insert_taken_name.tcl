set patch_nets {
  {case_net_0}
}
set patch_registers {
}
set patch_cells {
  {{_045915_} sg13g2_inv_1 {A {old {{_001198_}}} Y {new {case_net_0}}}}
}
set patch_rewires {
}
