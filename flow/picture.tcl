set platform $::env(FLOW_HOME)/platforms/asap7
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef] {
  read_lef $platform/lef/$lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution $::env(RESOLUTION) $::env(PNG)
