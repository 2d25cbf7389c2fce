# Layout picture
read_db $::env(PICTURE_ODB)

# Draw macros and cell density without the supply mesh
# Single cells are far below a pixel at this width, so the density map stands for them.
save_image -width 900 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
