# layout picture from a DEF: PLATFORM_DIR, PICTURE_DEF and PICTURE_PNG come from the environment
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)
save_image -width 1600 $::env(PICTURE_PNG)
