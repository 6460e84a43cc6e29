name,release,commit,def_sha256,gds_sha256
vxu_1g1,1.4,edcaf9ccddb2511d2f228b795965bad2ef184006,63412bad90b3a8ba2b823b1ea2c97c84743aa0d0b7af4967f60e62cce3a99700,9491e8fed5d9937925fb225de4adfa9910cd87c59220eda4d63d6bf419936438
vxu,1.4,edcaf9ccddb2511d2f228b795965bad2ef184006,384e2a4ec29ae0ddd70ee0b1e072beb2f00496af72c84d57fe41f355aef662c4,70abda05f8badadbd7a22d74fd674e7c509b38dbb279c8913ee8c10e4ae21d53
