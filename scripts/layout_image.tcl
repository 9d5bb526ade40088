# Placement picture of a database, without the power grid

read_db $::env(IMAGE_ODB)
save_image -resolution 4 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  $::env(IMAGE_PNG)
