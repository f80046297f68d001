# Layout picture of the database IMAGE_ODB as IMAGE_PNG, supplies hidden
read_db $::env(IMAGE_ODB)
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
