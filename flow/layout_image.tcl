# Layout picture of the routed design, cells only
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* true} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(IMAGE)
