read_db $::env(IMAGE_DB)
save_image -resolution 0.25 -display_option {{Layers/*} false} $::env(IMAGE_PNG)
exit
