name,release,commit,def_sha256,gds_sha256
vxu_1g1,1.4,edcaf9ccddb2511d2f228b795965bad2ef184006,63412bad90b3a8ba2b823b1ea2c97c84743aa0d0b7af4967f60e62cce3a99700,9491e8fed5d9937925fb225de4adfa9910cd87c59220eda4d63d6bf419936438
vxu,1.4,edcaf9ccddb2511d2f228b795965bad2ef184006,384e2a4ec29ae0ddd70ee0b1e072beb2f00496af72c84d57fe41f355aef662c4,70abda05f8badadbd7a22d74fd674e7c509b38dbb279c8913ee8c10e4ae21d53
vxu_1g1,1.4.1,a84f9bad43976ed0292b165c59b792341c2e81c1,e8ce67d3087804226afb63767d64a544b9b44fdc4441fa0d112dc7598cc6c30d,7fe8979e849d453e885da98fbf56ad6dbeb6be38c3f45a3d68a081ce0850db9f
vxu,1.4.1,a84f9bad43976ed0292b165c59b792341c2e81c1,2cf70cfe3676e067a8cd52dec8b843f0a28fb9211473cef91230f06920667ac1,20b280a713ca7beec9146680834248163ff219956a44fe55115cd4def78bf46c
vxu_t4,1.5,82e7ff624144305c1daef56fb6679e7d00836596,3e59775966b816e05c718a2df22a4984bb301c6203ec121a2c88a79d63e93505,99ea3e751f9a911c8aa13db47ae26a8c85011b6692a2a8c4456909aaf57692f2
vxu_c,1.6,b1c1ea211e1ff9c8c8fd39cdcc191b9991759574,1e57f483a07f5d0daa5d1ec10bf10d2749aa91dc0fdb90ba48e3cc4c00909a30,0e012a344f69453dbd34011b3f577f5369ee9d8eb01eb3ed0cf51c2783bf13e6
vxu_1g1,1.4.2,33bce48a2bb7d7b48e0b9ef1acc7082c94c96dcf,e52a0714a9bfc8996575bc703b8d1e5308a76f162780fb8dd3f66b7f4ccccdaf,6348ad1ac7cacac70b9c0389a4ef43b13bac29fcf7c9f927ccabb18d22e78455
vxu,1.4.2,33bce48a2bb7d7b48e0b9ef1acc7082c94c96dcf,1afd39b0cfcef6d227e183dd08d633b8db202771b2903fe0ffcb7853527cb975,8eceb055b1d2619e059b2a1f23011d70529e9f8a3c19864d127b1dc24a051493
vxu_t4,1.5.1,33bce48a2bb7d7b48e0b9ef1acc7082c94c96dcf,f2b66a456cc880a575c8cf88dbb5fe13dfb5c3b6d9a09c51338e98a8fc4f4724,9a7b71a93bf2b67558826693a536d3e370431ff7f1547d59266ac5571d673de7
vxu_1g1,1.4.3,dc57f7f782bee24729d5bfa8de7201992dcd11f8,c53c2867f799a077223c8d52d66fb5271a06a4bf3ce23f20c296f725f5c31967,71cb22f1bf010161f76fb655f77075260287587558e3af291a6a2eba2efb9b11
vxu,1.4.3,dc57f7f782bee24729d5bfa8de7201992dcd11f8,b367b0e50888c4779db092fcf0c4de795de6bd3a59f1611512a709af995b03b8,329abc9f74c4727811013783eaff5dbc4a1b5660e65bc8cbbf1bdcc38857f01e
vxu_t4,1.5.2,dc57f7f782bee24729d5bfa8de7201992dcd11f8,f75f71dc874e9a01c54a643cedfc8a3a754d3b8bf6e7493675b0b4796b9261e7,2ca089b6cba78a33d4d5b09c206f8b51bc02c6ada86c0c343803646b7440d1c0
vxu_c,1.6.1,dc57f7f782bee24729d5bfa8de7201992dcd11f8,8e1fecb977e0a0a25fd9fa5f810cb0ae93682edf7034d48dd101bc0820b4d1e9,139df8baac4d70a156c31fc88793d95c5980440e31cea186aae8f767f0200c85
