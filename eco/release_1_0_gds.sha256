4662ba2d9568d6b232b2c83112815ec101aacfe80aa20bbbd8f3ff77da3728ee  build/acq_engine/final/acq_engine.gds
37f3a5aaa16996c343eba0845ddeb84949150af4872be53566621fdd566b5205  build/acq_group/final/acq_group.gds
