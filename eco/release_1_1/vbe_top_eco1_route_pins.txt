# Release pins that had no access point in run T20's route attempts, in order
u_cfg_sync.status_core_q\[219\]$_SDFF_PN0_/SI
u_cfg_sync.status_core_q\[211\]$_SDFF_PN0_/SI
