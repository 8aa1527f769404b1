# Picture of a placed or routed block: openroad with QT_QPA_PLATFORM=offscreen, DEF and PNG in the environment

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(DEF)

# Cells, macros, fabric bands and clock wires. Cells are drawn only at 0.2 um a pixel or finer, so the
# picture is made at that scale and reduced afterwards.
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Instances/Physical/* false} $::env(PNG)
