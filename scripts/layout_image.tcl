# Layout picture of a database, without the power grid; IMAGE_ROUTES=1 shows the signal wires

read_db $::env(IMAGE_ODB)
set routes [expr {[info exists ::env(IMAGE_ROUTES)] && $::env(IMAGE_ROUTES)}]
save_image -resolution 4 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option [list Layers/Metal5 $routes] \
  -display_option [list Layers/Metal4 $routes] \
  -display_option [list Layers/Metal3 $routes] \
  -display_option [list Layers/Metal2 $routes] \
  $::env(IMAGE_PNG)
