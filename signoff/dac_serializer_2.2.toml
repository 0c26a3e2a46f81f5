include = "signoff/dac_serializer.limits.toml"
name = "dac_serializer-2.2"
design = "design.json"

[vars]
channel_views = "build/dac_channel/views"

[files]
synth = "build/dac_serializer/synth.v"
def = "build/dac_serializer/final.def"
gds = "build/dac_serializer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dac_serializer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dac_serializer.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "dac_channel"
lef = "$channel_views/dac_channel.lef"
gds = "build/dac_channel/final.gds"
lib = { slow = "$channel_views/dac_channel_slow.lib", typical = "$channel_views/dac_channel_typical.lib", fast = "$channel_views/dac_channel_fast.lib" }

# chip bumps on M9: each rail's bumps stand on a 40 by 50 um grid (VDD at x = 15.54 + 40i, y = 25 + 50j;
# VSS at x = 25.54 + 40i, y = 50 + 50j), each over one strap of its rail, fed at three points along
# the strap under its 16 um pad
[power]
sources.VDD = [
  ["M9", 15.54, 19.0], ["M9", 15.54, 25.0], ["M9", 15.54, 31.0], ["M9", 15.54, 69.0], ["M9", 15.54, 75.0], ["M9", 15.54, 81.0],
  ["M9", 15.54, 119.0], ["M9", 15.54, 125.0], ["M9", 15.54, 131.0], ["M9", 15.54, 169.0], ["M9", 15.54, 175.0], ["M9", 15.54, 181.0],
  ["M9", 15.54, 219.0], ["M9", 15.54, 225.0], ["M9", 15.54, 231.0], ["M9", 15.54, 269.0], ["M9", 15.54, 275.0], ["M9", 15.54, 281.0],
  ["M9", 15.54, 319.0], ["M9", 15.54, 325.0], ["M9", 15.54, 331.0], ["M9", 15.54, 369.0], ["M9", 15.54, 375.0], ["M9", 15.54, 381.0],
  ["M9", 15.54, 419.0], ["M9", 15.54, 425.0], ["M9", 15.54, 431.0], ["M9", 15.54, 469.0], ["M9", 15.54, 475.0], ["M9", 15.54, 481.0],
  ["M9", 15.54, 519.0], ["M9", 15.54, 525.0], ["M9", 15.54, 531.0], ["M9", 55.54, 19.0], ["M9", 55.54, 25.0], ["M9", 55.54, 31.0],
  ["M9", 55.54, 69.0], ["M9", 55.54, 75.0], ["M9", 55.54, 81.0], ["M9", 55.54, 119.0], ["M9", 55.54, 125.0], ["M9", 55.54, 131.0],
  ["M9", 55.54, 169.0], ["M9", 55.54, 175.0], ["M9", 55.54, 181.0], ["M9", 55.54, 219.0], ["M9", 55.54, 225.0], ["M9", 55.54, 231.0],
  ["M9", 55.54, 269.0], ["M9", 55.54, 275.0], ["M9", 55.54, 281.0], ["M9", 55.54, 319.0], ["M9", 55.54, 325.0], ["M9", 55.54, 331.0],
  ["M9", 55.54, 369.0], ["M9", 55.54, 375.0], ["M9", 55.54, 381.0], ["M9", 55.54, 419.0], ["M9", 55.54, 425.0], ["M9", 55.54, 431.0],
  ["M9", 55.54, 469.0], ["M9", 55.54, 475.0], ["M9", 55.54, 481.0], ["M9", 55.54, 519.0], ["M9", 55.54, 525.0], ["M9", 55.54, 531.0],
  ["M9", 95.54, 19.0], ["M9", 95.54, 25.0], ["M9", 95.54, 31.0], ["M9", 95.54, 69.0], ["M9", 95.54, 75.0], ["M9", 95.54, 81.0],
  ["M9", 95.54, 119.0], ["M9", 95.54, 125.0], ["M9", 95.54, 131.0], ["M9", 95.54, 169.0], ["M9", 95.54, 175.0], ["M9", 95.54, 181.0],
  ["M9", 95.54, 219.0], ["M9", 95.54, 225.0], ["M9", 95.54, 231.0], ["M9", 95.54, 269.0], ["M9", 95.54, 275.0], ["M9", 95.54, 281.0],
  ["M9", 95.54, 319.0], ["M9", 95.54, 325.0], ["M9", 95.54, 331.0], ["M9", 95.54, 369.0], ["M9", 95.54, 375.0], ["M9", 95.54, 381.0],
  ["M9", 95.54, 419.0], ["M9", 95.54, 425.0], ["M9", 95.54, 431.0], ["M9", 95.54, 469.0], ["M9", 95.54, 475.0], ["M9", 95.54, 481.0],
  ["M9", 95.54, 519.0], ["M9", 95.54, 525.0], ["M9", 95.54, 531.0], ["M9", 135.54, 19.0], ["M9", 135.54, 25.0], ["M9", 135.54, 31.0],
  ["M9", 135.54, 69.0], ["M9", 135.54, 75.0], ["M9", 135.54, 81.0], ["M9", 135.54, 119.0], ["M9", 135.54, 125.0], ["M9", 135.54, 131.0],
  ["M9", 135.54, 169.0], ["M9", 135.54, 175.0], ["M9", 135.54, 181.0], ["M9", 135.54, 219.0], ["M9", 135.54, 225.0], ["M9", 135.54, 231.0],
  ["M9", 135.54, 269.0], ["M9", 135.54, 275.0], ["M9", 135.54, 281.0], ["M9", 135.54, 319.0], ["M9", 135.54, 325.0], ["M9", 135.54, 331.0],
  ["M9", 135.54, 369.0], ["M9", 135.54, 375.0], ["M9", 135.54, 381.0], ["M9", 135.54, 419.0], ["M9", 135.54, 425.0], ["M9", 135.54, 431.0],
  ["M9", 135.54, 469.0], ["M9", 135.54, 475.0], ["M9", 135.54, 481.0], ["M9", 135.54, 519.0], ["M9", 135.54, 525.0], ["M9", 135.54, 531.0],
  ["M9", 175.54, 19.0], ["M9", 175.54, 25.0], ["M9", 175.54, 31.0], ["M9", 175.54, 69.0], ["M9", 175.54, 75.0], ["M9", 175.54, 81.0],
  ["M9", 175.54, 119.0], ["M9", 175.54, 125.0], ["M9", 175.54, 131.0], ["M9", 175.54, 169.0], ["M9", 175.54, 175.0], ["M9", 175.54, 181.0],
  ["M9", 175.54, 219.0], ["M9", 175.54, 225.0], ["M9", 175.54, 231.0], ["M9", 175.54, 269.0], ["M9", 175.54, 275.0], ["M9", 175.54, 281.0],
  ["M9", 175.54, 319.0], ["M9", 175.54, 325.0], ["M9", 175.54, 331.0], ["M9", 175.54, 369.0], ["M9", 175.54, 375.0], ["M9", 175.54, 381.0],
  ["M9", 175.54, 419.0], ["M9", 175.54, 425.0], ["M9", 175.54, 431.0], ["M9", 175.54, 469.0], ["M9", 175.54, 475.0], ["M9", 175.54, 481.0],
  ["M9", 175.54, 519.0], ["M9", 175.54, 525.0], ["M9", 175.54, 531.0], ["M9", 215.54, 19.0], ["M9", 215.54, 25.0], ["M9", 215.54, 31.0],
  ["M9", 215.54, 69.0], ["M9", 215.54, 75.0], ["M9", 215.54, 81.0], ["M9", 215.54, 119.0], ["M9", 215.54, 125.0], ["M9", 215.54, 131.0],
  ["M9", 215.54, 169.0], ["M9", 215.54, 175.0], ["M9", 215.54, 181.0], ["M9", 215.54, 219.0], ["M9", 215.54, 225.0], ["M9", 215.54, 231.0],
  ["M9", 215.54, 269.0], ["M9", 215.54, 275.0], ["M9", 215.54, 281.0], ["M9", 215.54, 319.0], ["M9", 215.54, 325.0], ["M9", 215.54, 331.0],
  ["M9", 215.54, 369.0], ["M9", 215.54, 375.0], ["M9", 215.54, 381.0], ["M9", 215.54, 419.0], ["M9", 215.54, 425.0], ["M9", 215.54, 431.0],
  ["M9", 215.54, 469.0], ["M9", 215.54, 475.0], ["M9", 215.54, 481.0], ["M9", 215.54, 519.0], ["M9", 215.54, 525.0], ["M9", 215.54, 531.0],
  ["M9", 255.54, 19.0], ["M9", 255.54, 25.0], ["M9", 255.54, 31.0], ["M9", 255.54, 69.0], ["M9", 255.54, 75.0], ["M9", 255.54, 81.0],
  ["M9", 255.54, 119.0], ["M9", 255.54, 125.0], ["M9", 255.54, 131.0], ["M9", 255.54, 169.0], ["M9", 255.54, 175.0], ["M9", 255.54, 181.0],
  ["M9", 255.54, 219.0], ["M9", 255.54, 225.0], ["M9", 255.54, 231.0], ["M9", 255.54, 269.0], ["M9", 255.54, 275.0], ["M9", 255.54, 281.0],
  ["M9", 255.54, 319.0], ["M9", 255.54, 325.0], ["M9", 255.54, 331.0], ["M9", 255.54, 369.0], ["M9", 255.54, 375.0], ["M9", 255.54, 381.0],
  ["M9", 255.54, 419.0], ["M9", 255.54, 425.0], ["M9", 255.54, 431.0], ["M9", 255.54, 469.0], ["M9", 255.54, 475.0], ["M9", 255.54, 481.0],
  ["M9", 255.54, 519.0], ["M9", 255.54, 525.0], ["M9", 255.54, 531.0], ["M9", 295.54, 19.0], ["M9", 295.54, 25.0], ["M9", 295.54, 31.0],
  ["M9", 295.54, 69.0], ["M9", 295.54, 75.0], ["M9", 295.54, 81.0], ["M9", 295.54, 119.0], ["M9", 295.54, 125.0], ["M9", 295.54, 131.0],
  ["M9", 295.54, 169.0], ["M9", 295.54, 175.0], ["M9", 295.54, 181.0], ["M9", 295.54, 219.0], ["M9", 295.54, 225.0], ["M9", 295.54, 231.0],
  ["M9", 295.54, 269.0], ["M9", 295.54, 275.0], ["M9", 295.54, 281.0], ["M9", 295.54, 319.0], ["M9", 295.54, 325.0], ["M9", 295.54, 331.0],
  ["M9", 295.54, 369.0], ["M9", 295.54, 375.0], ["M9", 295.54, 381.0], ["M9", 295.54, 419.0], ["M9", 295.54, 425.0], ["M9", 295.54, 431.0],
  ["M9", 295.54, 469.0], ["M9", 295.54, 475.0], ["M9", 295.54, 481.0], ["M9", 295.54, 519.0], ["M9", 295.54, 525.0], ["M9", 295.54, 531.0],
  ["M9", 335.54, 19.0], ["M9", 335.54, 25.0], ["M9", 335.54, 31.0], ["M9", 335.54, 69.0], ["M9", 335.54, 75.0], ["M9", 335.54, 81.0],
  ["M9", 335.54, 119.0], ["M9", 335.54, 125.0], ["M9", 335.54, 131.0], ["M9", 335.54, 169.0], ["M9", 335.54, 175.0], ["M9", 335.54, 181.0],
  ["M9", 335.54, 219.0], ["M9", 335.54, 225.0], ["M9", 335.54, 231.0], ["M9", 335.54, 269.0], ["M9", 335.54, 275.0], ["M9", 335.54, 281.0],
  ["M9", 335.54, 319.0], ["M9", 335.54, 325.0], ["M9", 335.54, 331.0], ["M9", 335.54, 369.0], ["M9", 335.54, 375.0], ["M9", 335.54, 381.0],
  ["M9", 335.54, 419.0], ["M9", 335.54, 425.0], ["M9", 335.54, 431.0], ["M9", 335.54, 469.0], ["M9", 335.54, 475.0], ["M9", 335.54, 481.0],
  ["M9", 335.54, 519.0], ["M9", 335.54, 525.0], ["M9", 335.54, 531.0],
]
sources.VSS = [
  ["M9", 25.54, 44.0], ["M9", 25.54, 50.0], ["M9", 25.54, 56.0], ["M9", 25.54, 94.0], ["M9", 25.54, 100.0], ["M9", 25.54, 106.0],
  ["M9", 25.54, 144.0], ["M9", 25.54, 150.0], ["M9", 25.54, 156.0], ["M9", 25.54, 194.0], ["M9", 25.54, 200.0], ["M9", 25.54, 206.0],
  ["M9", 25.54, 244.0], ["M9", 25.54, 250.0], ["M9", 25.54, 256.0], ["M9", 25.54, 294.0], ["M9", 25.54, 300.0], ["M9", 25.54, 306.0],
  ["M9", 25.54, 344.0], ["M9", 25.54, 350.0], ["M9", 25.54, 356.0], ["M9", 25.54, 394.0], ["M9", 25.54, 400.0], ["M9", 25.54, 406.0],
  ["M9", 25.54, 444.0], ["M9", 25.54, 450.0], ["M9", 25.54, 456.0], ["M9", 25.54, 494.0], ["M9", 25.54, 500.0], ["M9", 25.54, 506.0],
  ["M9", 65.54, 44.0], ["M9", 65.54, 50.0], ["M9", 65.54, 56.0], ["M9", 65.54, 94.0], ["M9", 65.54, 100.0], ["M9", 65.54, 106.0],
  ["M9", 65.54, 144.0], ["M9", 65.54, 150.0], ["M9", 65.54, 156.0], ["M9", 65.54, 194.0], ["M9", 65.54, 200.0], ["M9", 65.54, 206.0],
  ["M9", 65.54, 244.0], ["M9", 65.54, 250.0], ["M9", 65.54, 256.0], ["M9", 65.54, 294.0], ["M9", 65.54, 300.0], ["M9", 65.54, 306.0],
  ["M9", 65.54, 344.0], ["M9", 65.54, 350.0], ["M9", 65.54, 356.0], ["M9", 65.54, 394.0], ["M9", 65.54, 400.0], ["M9", 65.54, 406.0],
  ["M9", 65.54, 444.0], ["M9", 65.54, 450.0], ["M9", 65.54, 456.0], ["M9", 65.54, 494.0], ["M9", 65.54, 500.0], ["M9", 65.54, 506.0],
  ["M9", 105.54, 44.0], ["M9", 105.54, 50.0], ["M9", 105.54, 56.0], ["M9", 105.54, 94.0], ["M9", 105.54, 100.0], ["M9", 105.54, 106.0],
  ["M9", 105.54, 144.0], ["M9", 105.54, 150.0], ["M9", 105.54, 156.0], ["M9", 105.54, 194.0], ["M9", 105.54, 200.0], ["M9", 105.54, 206.0],
  ["M9", 105.54, 244.0], ["M9", 105.54, 250.0], ["M9", 105.54, 256.0], ["M9", 105.54, 294.0], ["M9", 105.54, 300.0], ["M9", 105.54, 306.0],
  ["M9", 105.54, 344.0], ["M9", 105.54, 350.0], ["M9", 105.54, 356.0], ["M9", 105.54, 394.0], ["M9", 105.54, 400.0], ["M9", 105.54, 406.0],
  ["M9", 105.54, 444.0], ["M9", 105.54, 450.0], ["M9", 105.54, 456.0], ["M9", 105.54, 494.0], ["M9", 105.54, 500.0], ["M9", 105.54, 506.0],
  ["M9", 145.54, 44.0], ["M9", 145.54, 50.0], ["M9", 145.54, 56.0], ["M9", 145.54, 94.0], ["M9", 145.54, 100.0], ["M9", 145.54, 106.0],
  ["M9", 145.54, 144.0], ["M9", 145.54, 150.0], ["M9", 145.54, 156.0], ["M9", 145.54, 194.0], ["M9", 145.54, 200.0], ["M9", 145.54, 206.0],
  ["M9", 145.54, 244.0], ["M9", 145.54, 250.0], ["M9", 145.54, 256.0], ["M9", 145.54, 294.0], ["M9", 145.54, 300.0], ["M9", 145.54, 306.0],
  ["M9", 145.54, 344.0], ["M9", 145.54, 350.0], ["M9", 145.54, 356.0], ["M9", 145.54, 394.0], ["M9", 145.54, 400.0], ["M9", 145.54, 406.0],
  ["M9", 145.54, 444.0], ["M9", 145.54, 450.0], ["M9", 145.54, 456.0], ["M9", 145.54, 494.0], ["M9", 145.54, 500.0], ["M9", 145.54, 506.0],
  ["M9", 185.54, 44.0], ["M9", 185.54, 50.0], ["M9", 185.54, 56.0], ["M9", 185.54, 94.0], ["M9", 185.54, 100.0], ["M9", 185.54, 106.0],
  ["M9", 185.54, 144.0], ["M9", 185.54, 150.0], ["M9", 185.54, 156.0], ["M9", 185.54, 194.0], ["M9", 185.54, 200.0], ["M9", 185.54, 206.0],
  ["M9", 185.54, 244.0], ["M9", 185.54, 250.0], ["M9", 185.54, 256.0], ["M9", 185.54, 294.0], ["M9", 185.54, 300.0], ["M9", 185.54, 306.0],
  ["M9", 185.54, 344.0], ["M9", 185.54, 350.0], ["M9", 185.54, 356.0], ["M9", 185.54, 394.0], ["M9", 185.54, 400.0], ["M9", 185.54, 406.0],
  ["M9", 185.54, 444.0], ["M9", 185.54, 450.0], ["M9", 185.54, 456.0], ["M9", 185.54, 494.0], ["M9", 185.54, 500.0], ["M9", 185.54, 506.0],
  ["M9", 225.54, 44.0], ["M9", 225.54, 50.0], ["M9", 225.54, 56.0], ["M9", 225.54, 94.0], ["M9", 225.54, 100.0], ["M9", 225.54, 106.0],
  ["M9", 225.54, 144.0], ["M9", 225.54, 150.0], ["M9", 225.54, 156.0], ["M9", 225.54, 194.0], ["M9", 225.54, 200.0], ["M9", 225.54, 206.0],
  ["M9", 225.54, 244.0], ["M9", 225.54, 250.0], ["M9", 225.54, 256.0], ["M9", 225.54, 294.0], ["M9", 225.54, 300.0], ["M9", 225.54, 306.0],
  ["M9", 225.54, 344.0], ["M9", 225.54, 350.0], ["M9", 225.54, 356.0], ["M9", 225.54, 394.0], ["M9", 225.54, 400.0], ["M9", 225.54, 406.0],
  ["M9", 225.54, 444.0], ["M9", 225.54, 450.0], ["M9", 225.54, 456.0], ["M9", 225.54, 494.0], ["M9", 225.54, 500.0], ["M9", 225.54, 506.0],
  ["M9", 265.54, 44.0], ["M9", 265.54, 50.0], ["M9", 265.54, 56.0], ["M9", 265.54, 94.0], ["M9", 265.54, 100.0], ["M9", 265.54, 106.0],
  ["M9", 265.54, 144.0], ["M9", 265.54, 150.0], ["M9", 265.54, 156.0], ["M9", 265.54, 194.0], ["M9", 265.54, 200.0], ["M9", 265.54, 206.0],
  ["M9", 265.54, 244.0], ["M9", 265.54, 250.0], ["M9", 265.54, 256.0], ["M9", 265.54, 294.0], ["M9", 265.54, 300.0], ["M9", 265.54, 306.0],
  ["M9", 265.54, 344.0], ["M9", 265.54, 350.0], ["M9", 265.54, 356.0], ["M9", 265.54, 394.0], ["M9", 265.54, 400.0], ["M9", 265.54, 406.0],
  ["M9", 265.54, 444.0], ["M9", 265.54, 450.0], ["M9", 265.54, 456.0], ["M9", 265.54, 494.0], ["M9", 265.54, 500.0], ["M9", 265.54, 506.0],
  ["M9", 305.54, 44.0], ["M9", 305.54, 50.0], ["M9", 305.54, 56.0], ["M9", 305.54, 94.0], ["M9", 305.54, 100.0], ["M9", 305.54, 106.0],
  ["M9", 305.54, 144.0], ["M9", 305.54, 150.0], ["M9", 305.54, 156.0], ["M9", 305.54, 194.0], ["M9", 305.54, 200.0], ["M9", 305.54, 206.0],
  ["M9", 305.54, 244.0], ["M9", 305.54, 250.0], ["M9", 305.54, 256.0], ["M9", 305.54, 294.0], ["M9", 305.54, 300.0], ["M9", 305.54, 306.0],
  ["M9", 305.54, 344.0], ["M9", 305.54, 350.0], ["M9", 305.54, 356.0], ["M9", 305.54, 394.0], ["M9", 305.54, 400.0], ["M9", 305.54, 406.0],
  ["M9", 305.54, 444.0], ["M9", 305.54, 450.0], ["M9", 305.54, 456.0], ["M9", 305.54, 494.0], ["M9", 305.54, 500.0], ["M9", 305.54, 506.0],
  ["M9", 345.54, 44.0], ["M9", 345.54, 50.0], ["M9", 345.54, 56.0], ["M9", 345.54, 94.0], ["M9", 345.54, 100.0], ["M9", 345.54, 106.0],
  ["M9", 345.54, 144.0], ["M9", 345.54, 150.0], ["M9", 345.54, 156.0], ["M9", 345.54, 194.0], ["M9", 345.54, 200.0], ["M9", 345.54, 206.0],
  ["M9", 345.54, 244.0], ["M9", 345.54, 250.0], ["M9", 345.54, 256.0], ["M9", 345.54, 294.0], ["M9", 345.54, 300.0], ["M9", 345.54, 306.0],
  ["M9", 345.54, 344.0], ["M9", 345.54, 350.0], ["M9", 345.54, 356.0], ["M9", 345.54, 394.0], ["M9", 345.54, 400.0], ["M9", 345.54, 406.0],
  ["M9", 345.54, 444.0], ["M9", 345.54, 450.0], ["M9", 345.54, 456.0], ["M9", 345.54, 494.0], ["M9", 345.54, 500.0], ["M9", 345.54, 506.0],
]

# every port: a 4x buffer outside, and a chip-level wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan ports carry nothing outside shift, 10% of the core cycle outside
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0889]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0889]

# shift: 30% of the scan clock period outside, each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement; the RTL declares the scan ports and ties the outputs low"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins; each is asserted at once and released through a two-flop synchronizer in every domain it enters (tx_rst_n on the core clock, cfg_rst_n on the core clock and on clk_cfg)"

# bit 0 of both AXI responses is always 0: the register file answers OKAY (00) or SLVERR (10)
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY (00) on the register map and SLVERR (10) above it, so bit 0 of each response is always 0 by the interface specification"

# registers are word-aligned and no register has a field in these bits
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
         "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]",
         "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
         "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "the two low address bits select a byte within the word and are ignored, so unaligned addresses alias onto their word; no register has a field in data bits 4 to 7 or 24 to 31, so byte lane 3 and those bits are not read"

# release 2.1's own goal, which release 2.2 keeps: release 2.0's power (224.47 mW at TT on the workload, run r30) held with the
# spare cells in
[[goal]]
figure = "power_mw"
max = 225.0
