# scan settings: chains by clock domain, and synchronizer first stages that no chain may end on
SCAN_CHAINS_CORE = 15
SCAN_CHAINS_CFG = 1
SCAN_SYNC_PATTERN = *_reset.stage_first*

SCAN_SETTINGS = SCAN_CHAINS_CORE SCAN_CHAINS_CFG SCAN_SYNC_PATTERN
export $(SCAN_SETTINGS)
