# Layout picture of a routed database: PICTURE_ODB in, PICTURE_PNG out.
# Supply nets are hidden, so that the signal routing and the macros show.
# Run with QT_QPA_PLATFORM=offscreen.
read_db $::env(PICTURE_ODB)
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
