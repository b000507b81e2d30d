# =============================================================================
# layout.mk    place-and-route and picture tool commands
# =============================================================================

LAYOUT_THREADS := 4

# Each stage script runs in a fresh session of the place-and-route tool
PNR     := laypnr -threads $(LAYOUT_THREADS) -exit

# The place-and-route tool draws no pictures, so OpenROAD renders the DEF
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(LAYOUT_THREADS) -exit

# The router's own extraction reads each bond pad into its pad net, so the
# open extractor that sign-off runs writes the corner parasitics
EXTRACT := openroad -no_init -threads $(LAYOUT_THREADS) -exit
