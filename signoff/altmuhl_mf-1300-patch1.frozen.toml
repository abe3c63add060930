# ==========================================================================
# altmuhl_mf-1300-patch1.frozen.toml : frozen table of ECO 1, written by scripts/patch_frozen.py
# ==========================================================================

# Generated from the ECO stage's report by make patch1-frozen. Every
# start cell keeps its place but the dead gates that the stage swept.
[frozen]
start  = "$build/altmuhl_mf/eco/altmuhl_mf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_apb_regs._2596_",
  "u_apb_regs._3102_",
  "u_apb_regs._3141_",
  "u_apb_regs._3181_",
  "u_apb_regs._3185_",
  "u_apb_regs._3189_",
  "u_apb_regs._3193_",
  "u_apb_regs._2655_",
  "u_apb_regs._2782_",
  "u_apb_regs._2840_",
  "u_apb_regs._2846_",
  "u_apb_regs._2895_",
  "u_apb_regs._2943_",
  "u_apb_regs._2985_",
  "u_apb_regs._3024_",
  "u_apb_regs._3063_",
  "u_apb_regs._4417_",
  "u_status_cross._1418_",
  "u_apb_regs._2595_",
  "u_apb_regs._3099_",
  "u_apb_regs._3100_",
  "rebuffer4560",
  "u_apb_regs._3138_",
  "u_apb_regs._3139_",
  "rebuffer4561",
  "u_apb_regs._3142_",
  "u_apb_regs._3143_",
  "u_apb_regs._3180_",
  "u_apb_regs._3182_",
  "u_apb_regs._3183_",
  "u_apb_regs._3184_",
  "u_apb_regs._3186_",
  "u_apb_regs._3187_",
  "u_apb_regs._3188_",
  "u_apb_regs._3190_",
  "u_apb_regs._3191_",
  "u_apb_regs._3192_",
  "u_apb_regs._2654_",
  "u_apb_regs._2662_",
  "rebuffer4553",
  "u_apb_regs._2781_",
  "u_apb_regs._2837_",
  "u_apb_regs._2838_",
  "rebuffer4554",
  "u_apb_regs._2843_",
  "u_apb_regs._2844_",
  "rebuffer4555",
  "u_apb_regs._2891_",
  "u_apb_regs._2893_",
  "rebuffer4556",
  "u_apb_regs._2896_",
  "rebuffer4557",
  "u_apb_regs._2942_",
  "u_apb_regs._2982_",
  "u_apb_regs._2983_",
  "u_apb_regs._2984_",
  "u_apb_regs._3021_",
  "u_apb_regs._3022_",
  "rebuffer4558",
  "u_apb_regs._3060_",
  "u_apb_regs._3061_",
  "rebuffer4559",
  "u_status_cross._1417_",
  "u_apb_regs._2589_",
  "u_apb_regs._2591_",
  "u_apb_regs._2594_",
  "rebuffer4518",
  "u_apb_regs._3098_",
  "u_status_cross._0960_",
  "u_apb_regs._3101_",
  "u_apb_regs._3137_",
  "u_status_cross._0969_",
  "u_apb_regs._3140_",
  "u_status_cross._0975_",
  "u_status_cross._0978_",
  "u_apb_regs._3179_",
  "u_status_cross._0982_",
  "u_status_cross._0986_",
  "u_status_cross._0991_",
  "u_status_cross._0995_",
  "u_status_cross._1000_",
  "u_status_cross._1004_",
  "u_apb_regs._2651_",
  "u_apb_regs._2653_",
  "u_status_cross._0883_",
  "u_apb_regs._2667_",
  "u_apb_regs._2780_",
  "u_apb_regs._2836_",
  "u_status_cross._0895_",
  "u_apb_regs._2839_",
  "u_apb_regs._2842_",
  "u_status_cross._0904_",
  "u_apb_regs._2845_",
  "u_apb_regs._2890_",
  "u_status_cross._0915_",
  "u_apb_regs._2894_",
  "u_status_cross._0919_",
  "u_apb_regs._2897_",
  "u_apb_regs._2941_",
  "u_apb_regs._2981_",
  "u_status_cross._0933_",
  "u_status_cross._0936_",
  "u_apb_regs._3020_",
  "u_status_cross._0942_",
  "u_apb_regs._3023_",
  "u_apb_regs._3059_",
  "u_status_cross._0951_",
  "u_apb_regs._3062_",
  "u_apb_regs._4416_",
  "rebuffer4340",
  "u_apb_regs._2779_",
  "rebuffer4430",
  "rebuffer4432",
  "rebuffer4517",
  "u_status_cross._0981_",
  "rebuffer5495",
  "rebuffer5496",
  "rebuffer6335",
  "rebuffer5498",
  "rebuffer7949",
  "u_apb_regs._2672_",
]
reason = "each listed cell is a gate or buffer that drove only the old data cones of the changed registers, and was swept as dead once they took their new cones"
