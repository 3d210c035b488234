# ============================================================================
# congestion_picture.tcl: global route guides of a level for its picture
# ============================================================================

read_db $::env(PICTURE_DB)
write_guides $::env(PICTURE_GUIDES)
