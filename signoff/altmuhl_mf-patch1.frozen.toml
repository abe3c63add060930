# ==========================================================================
# altmuhl_mf-patch1.frozen.toml : frozen table of ECO 1, written by scripts/patch_frozen.py
# ==========================================================================

# Generated from the ECO stage's report by make patch1-frozen. Every
# start cell keeps its place but the dead gates that the stage swept.
[frozen]
start  = "$build/altmuhl_mf/eco/altmuhl_mf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_apb_regs._2649_",
  "u_apb_regs._3113_",
  "u_apb_regs._3153_",
  "u_apb_regs._3192_",
  "u_apb_regs._3196_",
  "u_apb_regs._3200_",
  "u_apb_regs._3204_",
  "u_apb_regs._2656_",
  "u_apb_regs._2748_",
  "u_apb_regs._2811_",
  "u_apb_regs._2869_",
  "u_apb_regs._2918_",
  "u_apb_regs._2984_",
  "u_apb_regs._3024_",
  "u_apb_regs._3030_",
  "u_apb_regs._3072_",
  "u_apb_regs._4407_",
  "u_status_cross._1418_",
  "u_apb_regs._2581_",
  "u_apb_regs._2583_",
  "u_apb_regs._2648_",
  "u_apb_regs._3073_",
  "rebuffer4520",
  "u_apb_regs._3112_",
  "u_apb_regs._3114_",
  "rebuffer4521",
  "u_apb_regs._3152_",
  "u_apb_regs._3154_",
  "u_apb_regs._3155_",
  "u_apb_regs._3191_",
  "u_apb_regs._3193_",
  "u_apb_regs._3194_",
  "u_apb_regs._3195_",
  "u_apb_regs._3197_",
  "u_apb_regs._3198_",
  "u_apb_regs._3199_",
  "u_apb_regs._3201_",
  "u_apb_regs._3202_",
  "u_apb_regs._3203_",
  "u_apb_regs._2655_",
  "u_apb_regs._2664_",
  "rebuffer4513",
  "u_apb_regs._2747_",
  "u_apb_regs._2749_",
  "rebuffer4514",
  "u_apb_regs._2810_",
  "u_apb_regs._2812_",
  "rebuffer4515",
  "u_apb_regs._2868_",
  "u_apb_regs._2870_",
  "rebuffer4516",
  "u_apb_regs._2917_",
  "u_apb_regs._2919_",
  "rebuffer4517",
  "u_apb_regs._2983_",
  "u_apb_regs._2985_",
  "u_apb_regs._2986_",
  "u_apb_regs._3023_",
  "u_apb_regs._3025_",
  "rebuffer4518",
  "u_apb_regs._3029_",
  "u_apb_regs._3031_",
  "rebuffer4519",
  "u_apb_regs._3071_",
  "u_status_cross._1417_",
  "u_status_cross._0957_",
  "u_apb_regs._3074_",
  "u_apb_regs._3111_",
  "u_status_cross._0966_",
  "u_apb_regs._3115_",
  "u_apb_regs._3151_",
  "u_status_cross._0977_",
  "u_apb_regs._3190_",
  "u_status_cross._0991_",
  "u_status_cross._1000_",
  "u_apb_regs._2652_",
  "u_apb_regs._2654_",
  "u_status_cross._0885_",
  "u_apb_regs._2669_",
  "u_apb_regs._2746_",
  "u_apb_regs._2750_",
  "u_apb_regs._2809_",
  "u_status_cross._0901_",
  "u_apb_regs._2813_",
  "u_apb_regs._2867_",
  "u_status_cross._0912_",
  "u_apb_regs._2871_",
  "u_apb_regs._2916_",
  "u_status_cross._0921_",
  "u_apb_regs._2920_",
  "u_apb_regs._2982_",
  "u_status_cross._0930_",
  "u_apb_regs._3022_",
  "u_status_cross._0939_",
  "u_apb_regs._3026_",
  "u_apb_regs._3028_",
  "u_apb_regs._3032_",
  "u_apb_regs._3070_",
  "u_apb_regs._4406_",
  "rebuffer4510",
  "u_apb_regs._2674_",
  "rebuffer4384",
  "rebuffer5629",
  "rebuffer6517",
  "u_apb_regs._2673_",
]
reason = "each listed cell is a gate or buffer that drove only the old data cones of the changed registers, and was swept as dead once they took their new cones"
