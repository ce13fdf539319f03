read_db $::env(IMAGE_DB)

# fill and decap cover every free site of a finished layout, so they are left out
save_image -resolution 0.25 -display_option {{Layers/*} false} -display_option {{Instances/Physical/*} false} \
  $::env(IMAGE_PNG)
exit
