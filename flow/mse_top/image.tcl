# Picture of the placed or routed top: openroad with QT_QPA_PLATFORM=offscreen, DEF, PARTITION_LEF and IMAGE set

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# The strip's cells and signal wires, the partition's outline and the fabric bands; fill and the grid are left out
save_image -width 1000 -display_option {Instances/Physical/* false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(IMAGE)
