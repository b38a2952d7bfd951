# GDS layer checksums, written by scripts/gds_layers.py (layers: all)
file trigger_summary.final.gds 125159542 30bea6fe3acbd01ec88116103b1b7b4ff02e90a069482a166d127787df514a45
top trigger_summary
layer datatype shapes sha256
1 0 12442175 32f8935f727e8cd899dd9ceb29f95f8601ff5e5f9d5163f21ebd98ede2b5ee50
1 22 9095 ed5920b70036aefca7c7c2ae87a7620f5f43c6268c0e8934a9b7ca69fb39e1a0
5 0 9878633 311f1e8bb93187b723374f047f23745a48ab7abc3309ce2c5790b9254a9b948e
6 0 21820340 46e7f5d4f587f83389469777d19e526279e5b413424900e44fa88701707646ed
8 0 20390055 cc03f318c73e6121dcc2258a275d479e99990cd0bf09f733f6070bc551f3b708
8 2 1233583 e62e015abf4320627734f624c826fffafa4791a9366fb0329272db6232980502
8 22 51292 aa3d4ee486909f753683f3bee27028d46f0e4b93d0a96985d1f98ab420704f48
8 25 742595 fd4e2311e6f4941d9b9a6c8dc15f699121528da7cad1c5d2a4f9adf8fea173e5
8 29 294 c0e36718671e4ed382a09a56d321351d1e44aef9a193cfc94c627437622d65ea
10 0 9240540 7b20d70a116b0e31c71a6c51781b32f3f36a9c73bab90e43375dbc5ff13bfcd7
10 2 8348271 5d922db022d0feb67600b7f295157092114ce45542a71979e4aca895ccdc238b
10 22 105662 5515daa0652a8d6a9adb728a65fa6c146ebe8aa846e71b6ba8b3e34379ac0ace
10 25 5374863 ccfa612d78f4828f17c145f9270d975ccec6919d2e2c667b94774772f1c70970
10 29 1474928 65f667794056d5c835983e3cb88997e58acce457b669c686cf7d0ca4efebb3a2
14 0 2344932 066fce1e14758626c5cca6a68f292d8ce5b6a22e2e37a2cc9cc89424fefd550d
16 0 908232 8febef932a4c9f969665805b72995c44c3f28875007657254551dd3c9599cb43
19 0 7827318 5db15e2f8c805e32263e3e9e09b34ca374ade41bdee5bacd053d11398322cd4f
25 0 842688 10cacc8f218c552c6124e1025a8fb4b42b819dac4ab934d3bb30bce952a855e8
29 0 3665426 2db455e1f22eb459d3c9d5fec21b1c5883d06ae6ebc7702f47efce47c14106a8
30 0 3657236 7522c76650cd0b90c152cad0ff632a6fe286da1e16c421a64c9eb7fbf0a9cf39
30 2 3905796 5aeb78139bddab7c6d501dc9be9ee831c3657ce619f2bb94ebaf5d0975a6a034
30 22 92045 40e98c4139c0415644c035b6e95fb8bc426f411e8efeaca4940dc996d93994ee
30 25 2294340 eac703444f05bb1ca0e1864b5c6a6e933e217cc19f2dac3d5095206bd2d2a828
30 29 746112 a772c776abd0900e927dc328550c40cd8d8edca87fed6ce95e6e072930c452ca
31 0 1917488 1cc8db7bc886abdd01445ab2cf90f730eb8032b04064a2cf45974fc2bcb69521
49 0 1896781 390bc28d62e448389a1c3eac4d71fe631986778a26a87598d98cc52fc41d1946
50 0 464721 487dc65c5cbb98eec7d8d3076e5182c10c738c62a0ef34ced3d9937f0764f9ad
50 2 2304 923eb68f00992cf23406eec34ca9a4406e07c73bd15e600dd42ae2df95e669ad
50 22 92987 1b219f85ceb7a761f88c163c6ec0c9ea6e750a9b9d9dabaf014ff23ce7c4bd32
50 25 2304 bdad7bfba8020c29095dbec13c52936e484fc9b2d2d01dbb8b6769de62daa145
63 0 8959538 62f0c502f71aacdba2934ee9c19ca126a4a23c3a8ee00b6425638d878caf9127
66 0 419942 33cf2cb0506e1925eee1b557144b2b367f41785bf064e7cf5cc98fc7a79e0b6e
67 0 131000 9a882fc08eda94af333146d0796357453d1f8506cffee4167d4ae6d70485045b
67 22 102538 1b8e3f83747880109b16c5f9688f6d3d2830c00ae6d98c69c4891545708693ed
99 31 6 754bf638412644be321e5ae770131d16eb982cf4413a71c31b0948264bb4e7ec
125 0 35959 bc6dffe8706b40b50f07ba1a2144bae6b3d91b16e5438f6faeb849ce53aab5b6
126 0 17316 1851c562ffd0feced7263b9a88d1db508769d9288bb60d71d624fd49f9ce56fa
126 22 20386 c05171d1246480d9de8705366ccdafc00719adabcda60386d17d7700631f8182
133 0 2380 903b84e4b96abc62fe0f8b822a073cd2594c6825fa28678a206a406f06b8f5d5
134 0 2170 a142618e049e8b15f4d4f6633d64e09ed9105752d84caaa29f914a9e98e142fb
134 2 12 4f1416604f41698c961e514315523421d1fe29461d75c081aef2f5fbd7f7e240
134 22 22595 1e347d5432e4eeafc6e5f5ee0a76f08e2e2476de724a3c41bcd46fffb82c6ec8
134 25 12 3154ca58ee08aaa479d3e4755c99089dc398d4b0a167f17cb549dca4a2f80d82
189 4 254593 86f91ce31d782ee382949b0a338c9fab9e4740f42606ace48fbde46ebc0d208c
