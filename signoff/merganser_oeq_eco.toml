# Sign-off configuration of release 1.1: the functional ECO of the fabric link's resets and the slip
# monitor's mend on release 1.0's routed database. make eco-src writes the patched sources under
# build/eco/src, and make eco-gds the layout.
include = ["signoff/merganser_oeq.limits.toml", "signoff/merganser_oeq_common.toml"]
name = "merganser_oeq_eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

[[mode]]
name = "wide"
sdc = ["build/eco/src/constraints/merganser_oeq_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["build/eco/src/constraints/merganser_oeq_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/merganser_oeq_shift.sdc"]

# Release 1.0's final database is the start. The patch adds and removes cells, so only what it must not
# touch is kept.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO keeps release 1.0's ports, pins, pin order and outline and moves no cell of 1.0. Listed are the cells of 1.0 that the patch leaves without loads and takes out, its four new registers, which join the clock tree as sinks on existing leaves, and the clock cells whose Vt release 1.0's closure stage swaps when it trims the insertion delay"
# Exceptions, written by scripts/eco_frozen_except.py from the ECO's reports (make eco-frozen-except)
except = [
  # placement: cells of release 1.0 left without loads by the patch and taken out
  '_2686_',
  '_2687_',
  '_2688_',
  '_2689_',
  '_2690_',
  '_2691_',
  '_2692_',
  '_2693_',
  '_2694_',
  '_2695_',
  '_2696_',
  '_2697_',
  '_2698_',
  '_2699_',
  '_2700_',
  '_2701_',
  '_2702_',
  '_2703_',
  '_2704_',
  '_2705_',
  '_2706_',
  '_2707_',
  '_2708_',
  '_2709_',
  '_2710_',
  '_2711_',
  '_2712_',
  '_2713_',
  '_2714_',
  '_2715_',
  '_2716_',
  '_2717_',
  '_2718_',
  '_2719_',
  '_2720_',
  '_2721_',
  '_2722_',
  '_2723_',
  '_2724_',
  '_2725_',
  '_2726_',
  '_2727_',
  '_2728_',
  '_2729_',
  '_2730_',
  '_2731_',
  '_2732_',
  '_2733_',
  '_2734_',
  '_2735_',
  '_2736_',
  '_2737_',
  '_2738_',
  '_2739_',
  '_2740_',
  '_2741_',
  '_2742_',
  '_2743_',
  '_2744_',
  '_2745_',
  '_2746_',
  '_2747_',
  '_2748_',
  '_2749_',
  '_2750_',
  '_2751_',
  '_2752_',
  '_2753_',
  '_2754_',
  '_2755_',
  '_2756_',
  '_2764_',
  '_2766_',
  '_2767_',
  '_2771_',
  '_2772_',
  '_2773_',
  '_2774_',
  '_2775_',
  '_2776_',
  '_2777_',
  '_2778_',
  '_2779_',
  '_2780_',
  '_2781_',
  '_2782_',
  '_2783_',
  '_2784_',
  '_2785_',
  '_2787_',
  '_2788_',
  '_2789_',
  'hold18415',
  'hold18516',
  'hold18689',
  'hold18869',
  'u_capture/_2260_',
  'u_capture/_3127_',
  'u_capture/_3128_',
  'u_capture/_3129_',
  'u_capture/_3132_',
  'u_capture/_3133_',
  'u_capture/_3135_',
  'u_capture/_3136_',
  'u_capture/_3137_',
  'u_capture/_3138_',
  'u_capture/_3139_',
  'u_capture/_3140_',
  'u_capture/_3141_',
  'u_capture/_3142_',
  'u_capture/_3143_',
  'u_capture/_3144_',
  'u_capture/_3145_',
  'u_capture/_3146_',
  'u_capture/_3147_',
  'u_capture/_3148_',
  'u_capture/_3149_',
  'u_capture/_3150_',
  'u_capture/_3151_',
  'u_capture/_3152_',
  'u_capture/_3153_',
  'u_capture/_3154_',
  'u_capture/_3158_',
  'u_capture/_3159_',
  'u_capture/_3160_',
  'u_capture/_3161_',
  'u_capture/_3162_',
  'u_capture/_3163_',
  'u_capture/_3164_',
  'u_capture/_3165_',
  'u_capture/_3166_',
  'u_capture/_3167_',
  'u_capture/_3168_',
  'u_capture/_3169_',
  'u_capture/_3170_',
  'u_capture/_3171_',
  'u_capture/_3172_',
  'u_capture/_3173_',
  'u_capture/_3174_',
  'u_capture/_3175_',
  'u_capture/_3176_',
  'u_capture/_3177_',
  'u_capture/_3181_',
  'u_capture/_3182_',
  'u_capture/_3183_',
  'u_capture/_3184_',
  'u_capture/_3185_',
  'u_capture/_3186_',
  'u_capture/_3187_',
  'u_capture/_3188_',
  'u_capture/_3189_',
  'u_capture/_3190_',
  'u_capture/_3191_',
  'u_capture/_3192_',
  'u_capture/_3193_',
  'u_capture/_3194_',
  'u_capture/_3195_',
  'u_capture/_3196_',
  'u_capture/_3197_',
  'u_capture/_3198_',
  'u_capture/_3199_',
  'u_capture/_3200_',
  'u_capture/_3201_',
  'u_capture/_3202_',
  'u_capture/_3203_',
  'u_capture/_3204_',
  'u_capture/_3205_',
  'u_capture/_3206_',
  'u_capture/_3207_',
  'u_capture/_3208_',
  'u_capture/_3209_',
  'u_capture/_3210_',
  'u_capture/_3211_',
  'u_capture/_3214_',
  'u_capture/_3215_',
  'u_capture/_3216_',
  'u_capture/_3217_',
  'u_capture/_3218_',
  'u_capture/_3219_',
  'u_capture/_3220_',
  'u_capture/_3221_',
  'u_capture/_3223_',
  'u_capture/_3224_',
  'u_capture/_3225_',
  'u_capture/_3226_',
  'u_capture/_3227_',
  'u_capture/_3228_',
  'u_capture/_3229_',
  'u_capture/_3230_',
  'u_capture/_3231_',
  'u_capture/_3232_',
  'u_capture/_3233_',
  'u_capture/_3234_',
  'u_capture/_3237_',
  'u_capture/_3238_',
  'u_capture/_3239_',
  'u_capture/_3240_',
  'u_capture/_3241_',
  'u_capture/_3242_',
  'u_capture/_3243_',
  'u_capture/_3244_',
  'u_capture/_3246_',
  'u_capture/_3247_',
  'u_capture/_3248_',
  'u_capture/_3249_',
  'u_capture/_3250_',
  'u_capture/_3251_',
  'u_capture/_3252_',
  'u_capture/_3253_',
  'u_capture/_3254_',
  'u_capture/_3255_',
  'u_capture/_3256_',
  'u_capture/_3257_',
  'u_capture/_3260_',
  'u_capture/_3261_',
  'u_capture/_3262_',
  'u_capture/_3263_',
  'u_capture/_3264_',
  'u_capture/_3265_',
  'u_capture/_3266_',
  'u_capture/_3267_',
  'u_capture/_3269_',
  'u_capture/_3270_',
  'u_capture/_3271_',
  'u_capture/_3272_',
  'u_capture/_3273_',
  'u_capture/_3274_',
  'u_capture/_3275_',
  'u_capture/_3276_',
  'u_capture/_3277_',
  'u_capture/_3278_',
  'u_capture/_3279_',
  'u_capture/_3280_',
  'u_capture/_3283_',
  'u_capture/_3284_',
  'u_capture/_3285_',
  'u_capture/_3286_',
  'u_capture/_3287_',
  'u_capture/_3288_',
  'u_capture/_3289_',
  'u_capture/_3290_',
  'u_capture/_3291_',
  'u_capture/_3292_',
  'u_capture/_3293_',
  'u_capture/_3294_',
  'u_capture/_3350_',
  'u_capture/_3351_',
  'u_capture/_3352_',
  'u_capture/_3353_',
  'u_capture/_3354_',
  'u_capture/_3355_',
  'u_capture/_3357_',
  'u_capture/_3358_',
  'u_capture/_3360_',
  'u_capture/_3361_',
  'u_capture/_3362_',
  'u_capture/_3363_',
  'u_capture/_3365_',
  'u_capture/_3366_',
  'u_capture/_3367_',
  'u_capture/_3368_',
  'u_capture/_3369_',
  'u_capture/_3370_',
  'u_capture/_3371_',
  'u_capture/_3372_',
  'u_capture/_3373_',
  'u_capture/_3374_',
  'u_capture/_3375_',
  'u_capture/_3376_',
  'u_capture/_3377_',
  'u_capture/_3378_',
  'u_capture/_3379_',
  'u_capture/_3380_',
  'u_capture/_3381_',
  'u_capture/_3382_',
  'u_capture/_3383_',
  'u_capture/_3384_',
  'u_capture/_3385_',
  'u_capture/_3386_',
  'u_capture/_3387_',
  'u_capture/_3388_',
  'u_capture/_3389_',
  'u_capture/_3390_',
  'u_capture/_3391_',
  'u_capture/_3392_',
  'u_capture/_3393_',
  'u_capture/_3394_',
  'u_capture/_3395_',
  'u_capture/_3396_',
  'u_capture/_3397_',
  'u_capture/_3398_',
  'u_capture/_3399_',
  'u_capture/_3400_',
  'u_capture/_3401_',
  'u_capture/_3402_',
  'u_capture/_3403_',
  'u_capture/_3404_',
  'u_capture/_3405_',
  'u_capture/_3406_',
  'u_capture/_3407_',
  'u_capture/_3408_',
  'u_capture/_3409_',
  'u_capture/_3410_',
  'u_capture/_3411_',
  'u_capture/_3412_',
  'u_capture/_3413_',
  'u_capture/_3414_',
  'u_capture/_3415_',
  'u_capture/_3416_',
  'u_capture/_3417_',
  'u_capture/_3418_',
  'u_capture/_3419_',
  'u_capture/_3420_',
  'u_capture/_4292_',
  'u_capture/_4293_',
  'u_capture/_4294_',
  'u_capture/_4295_',
  'u_capture/_4296_',
  'u_capture/_4297_',
  'u_capture/_4298_',
  'u_capture/_4299_',
  'u_capture/_4300_',
  'u_capture/_4301_',
  'u_capture/_4302_',
  'u_capture/_4303_',
  'u_capture/_4304_',
  'u_capture/_4305_',
  'u_capture/_4306_',
  'u_capture/_4307_',
  'u_capture/_4308_',
  'u_capture/_4309_',
  'u_capture/_4310_',
  'u_capture/_4311_',
  'u_capture/_4312_',
  'u_capture/_4313_',
  'u_capture/_4314_',
  'u_capture/_4315_',
  'u_capture/_4316_',
  'u_capture/_4317_',
  'u_capture/_4318_',
  'u_capture/_4319_',
  'u_capture/_4320_',
  'u_capture/_4321_',
  'u_capture/_4322_',
  'u_capture/_4323_',
  'u_capture/_4324_',
  'u_capture/_4325_',
  'u_capture/_4326_',
  'u_capture/_4327_',
  'u_capture/_4328_',
  'u_capture/_4329_',
  'u_capture/_4330_',
  'u_capture/_4331_',
  'u_capture/_4332_',
  'u_capture/_4333_',
  'u_capture/_4334_',
  'u_capture/_4335_',
  'u_capture/_4336_',
  'u_capture/_4337_',
  'u_capture/_4338_',
  'u_capture/_4339_',
  'u_capture/_4340_',
  'u_capture/_4341_',
  'u_capture/_4342_',
  'u_capture/_4343_',
  'u_capture/_4344_',
  'u_capture/_4345_',
  'u_capture/_4346_',
  'u_capture/_4347_',
  'u_capture/_4348_',
  'u_capture/_4349_',
  'u_capture/_4350_',
  'u_capture/_4351_',
  'u_capture/_4352_',
  'u_capture/_4353_',
  'u_capture/_4354_',
  'u_capture/_4355_',
  'u_capture/_4356_',
  'u_capture/_4357_',
  'u_capture/_4358_',
  'u_capture/_4359_',
  'u_capture/_4361_',
  'u_capture/_4362_',
  'u_capture/_4363_',
  'u_capture/_4364_',
  'u_capture/_4365_',
  'u_capture/_4366_',
  'u_capture/_4367_',
  'u_capture/_4368_',
  'u_capture/_4369_',
  'u_capture/_4370_',
  'u_capture/_4371_',
  'u_capture/_4372_',
  'u_capture/_4373_',
  'u_capture/_4374_',
  'u_capture/_4375_',
  'u_capture/_4411_',
  'u_capture/_4412_',
  'u_capture/_4413_',
  'u_capture/_4414_',
  'u_capture/_4415_',
  'u_capture/_4416_',
  'u_capture/_4417_',
  'u_capture/_4418_',
  'u_capture/_4419_',
  'u_capture/_4420_',
  'u_capture/_4421_',
  'u_capture/_4422_',
  'u_capture/_4423_',
  'u_capture/_4424_',
  'u_capture/_4425_',
  'u_capture/_4426_',
  'u_capture/_4427_',
  'u_capture/_4428_',
  'u_capture/_4429_',
  'u_capture/_4430_',
  'u_capture/_4431_',
  'u_capture/_4466_',
  'u_capture/_4467_',
  'u_capture/_4468_',
  'u_capture/_4469_',
  'u_capture/_4470_',
  'u_capture/_4471_',
  'u_capture/_4472_',
  'u_capture/hold18420',
  'u_capture/hold18437',
  'u_capture/hold18683',
  'u_capture/hold18760',
  'u_capture/hold19128',
  'u_capture/hold19137',
  'u_capture/hold19177',
  'u_capture/hold19187',
  'u_capture/hold19255',
  'u_capture/hold19267',
  'u_capture/hold19285',
  'u_capture/place14618',
  'u_capture/place14619',
  'u_capture/place14620',
  'u_capture/place14621',
  'u_capture/place14851',
  'u_capture/place14852',
  'u_capture/u_fifo/_12508_',
  # clock_tree: the patch's new registers, each on the leaf of its nearest register
  'u_capture/u_decoder.replay$_SDFFE_PP0P_',
  'u_capture/u_rst_sync_obs.stages*0*$_DFF_PN1_',
  'u_capture/u_rst_sync_obs.stages*1*$_DFF_PN1_',
  'u_capture/u_rst_sync_obs.stages*2*$_DFF_PN1_',
  # clock_tree: Vt swaps of the closure stage's insertion trim
  'clk_core_delay_017126',
  'clk_core_delay_117127',
]
# End of the written exceptions

# Hand-off views of release 1.1, written by release 1.0.1's writer from the ECO's database
[[rebuilt]]
committed = "views/release_1_1/merganser_oeq.lef"
built = "build/eco/handoff/merganser_oeq.lef"

[[rebuilt]]
committed = "views/release_1_1/*.lib"
built = "build/eco/handoff/*.lib"

[[rebuilt]]
committed = "views/release_1_1/*.sdc"
built = "build/eco/handoff/*.sdc"

[[rebuilt]]
committed = "views/release_1_1/merganser_oeq_pins.csv"
built = "build/eco/handoff/merganser_oeq_pins.csv"

# Faults of the ECO
[[fault]]
# Release 1.1's RTL change is left out, so the patched copy runs 1.1's reset cases on 1.0's RTL, where a
# request taken after rst_obs_n falls gets no response and a word moves while rst_fab_n is low
name = "eco_fix_reverted"
build = "bash tests/faults/eco_fix_reverted.sh"
command = "make eco-resets"
says = "FAIL resets"

[[fault]]
# The slip monitor's flag is a level again, as in release 1.0, so a slip that is over by the end of a
# channel start, or one recorded before a switch, no longer freezes the new channel
name = "eco_slip_not_kept"
build = "bash tests/faults/eco_slip_not_kept.sh"
command = "make eco-resets"
says = "FAIL resets"

[[fault]]
# The fab side's rst_obs_n synchronizer has two flops, where the reset crossings ask for three. The build
# saves the synthesized and scan-swapped netlist as the ECO's final database.
name = "eco_obs_sync_two_stages"
build = "bash tests/faults/eco_obs_sync_two_stages.sh"
fails = "crossings:reset/rst_obs_n"
release = true

# The ECO's own goals, derived from the patched netlist's cone in the specification, section Release 1.1 ECO
[[goal]]
figure = "cells_added"
max = 691

[[goal]]
figure = "cells_removed"
max = 442

[[goal]]
figure = "cells_moved"
max = 0

# The patch's 1,047 touched nets and the 596 nets of 1.0 whose wires cover a pin of a new cell as placed,
# 1,643 in all, derived from the cone and the placement. The routed layout exceeds it, because the
# detailed route and the repair stage also move nets of 1.0 that neither gives; the miss stands in
# signoff/pending with its figure
[[goal]]
figure = "nets_rerouted"
max = 1643
