# a small picture of a database for the documents
read_db $::env(IMAGE_DB)
save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
