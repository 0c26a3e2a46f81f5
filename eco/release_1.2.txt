dac_serializer final.def efe87ae5ba79f1ea9ad35f4878fee6969c517a2ada0b14876d818733e346e596
dac_channel final.def f08b7d1a651bb4d6a37647bf39648c1e2cf9493b245bd59e20af20c16bdde285
