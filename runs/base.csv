name,release,commit,def_sha256,gds_sha256
vxu_1g1,1.4,edcaf9ccddb2511d2f228b795965bad2ef184006,63412bad90b3a8ba2b823b1ea2c97c84743aa0d0b7af4967f60e62cce3a99700,9491e8fed5d9937925fb225de4adfa9910cd87c59220eda4d63d6bf419936438
vxu,1.4,edcaf9ccddb2511d2f228b795965bad2ef184006,384e2a4ec29ae0ddd70ee0b1e072beb2f00496af72c84d57fe41f355aef662c4,70abda05f8badadbd7a22d74fd674e7c509b38dbb279c8913ee8c10e4ae21d53
vxu_1g1,1.4.1,a84f9bad43976ed0292b165c59b792341c2e81c1,e8ce67d3087804226afb63767d64a544b9b44fdc4441fa0d112dc7598cc6c30d,7fe8979e849d453e885da98fbf56ad6dbeb6be38c3f45a3d68a081ce0850db9f
vxu,1.4.1,a84f9bad43976ed0292b165c59b792341c2e81c1,2cf70cfe3676e067a8cd52dec8b843f0a28fb9211473cef91230f06920667ac1,20b280a713ca7beec9146680834248163ff219956a44fe55115cd4def78bf46c
vxu_t4,1.5,82e7ff624144305c1daef56fb6679e7d00836596,3e59775966b816e05c718a2df22a4984bb301c6203ec121a2c88a79d63e93505,99ea3e751f9a911c8aa13db47ae26a8c85011b6692a2a8c4456909aaf57692f2
vxu_c,1.6,b1c1ea211e1ff9c8c8fd39cdcc191b9991759574,1e57f483a07f5d0daa5d1ec10bf10d2749aa91dc0fdb90ba48e3cc4c00909a30,0e012a344f69453dbd34011b3f577f5369ee9d8eb01eb3ed0cf51c2783bf13e6
