# Layout of release 1.0 as its release run read it (report of the sign-off command, inputs)
b5c33d10ce4975e5c8390470e56beb591a2120915dd8a2b0dc081ea6bff61f23  build/pnr/results/6_final.def
343b7970f64400b58f0813dde2b42832c2e55f2287a91091d114d469c23958ae  build/pnr/results/6_final.gds
