f86b3db23a948d93577455f9e30b50ff783324f1d16d8c278d5ce134b730a839  build/acq_engine/final/acq_engine.def
5fe68caed2abb5fc042db708debd10de23cb8a2228bc9be65f50036197631601  build/acq_group/final/acq_group.def
f04240fbea1406c3f319ae67f29a4610d6c25cfcd6c3b9d2025d097d3691f1ff  build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group.lef
fc3993907c48fd9a67a6d5a4c4da6408d539eae2b1779ececc66025989000c95  build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group_slow.lib
572d2ddb34a8ed21415809d3550875802a6b148323d88effe288b18f845748d7  build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group_typ.lib
978e81d3744be2b5d0f7e59d1288f1940a3b4cff9fbd9be5d6adc213454423a8  build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group_fast.lib
