# Draws the README's picture of a routed level from its DEF, with the supply straps left out
# by the caller so that the partitions, spine and keep-out stay readable.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
