# bump map of shader_rf, written by flow/scripts/top_bump_map.py from 2_floorplan.odb
[power]
# VDD: 64 bumps of 16 um, 380 feed points on M9
sources.VDD = [
  ["M9", 39.984, 12.505],
  ["M9", 39.984, 18.505],
  ["M9", 29.984, 12.505],
  ["M9", 29.984, 18.505],
  ["M9", 39.984, 56.505],
  ["M9", 39.984, 62.505],
  ["M9", 39.984, 68.505],
  ["M9", 29.984, 56.505],
  ["M9", 29.984, 62.505],
  ["M9", 29.984, 68.505],
  ["M9", 39.984, 106.505],
  ["M9", 39.984, 112.505],
  ["M9", 39.984, 118.505],
  ["M9", 29.984, 106.505],
  ["M9", 29.984, 112.505],
  ["M9", 29.984, 118.505],
  ["M9", 39.984, 156.505],
  ["M9", 39.984, 162.505],
  ["M9", 39.984, 168.505],
  ["M9", 29.984, 156.505],
  ["M9", 29.984, 162.505],
  ["M9", 29.984, 168.505],
  ["M9", 39.984, 206.505],
  ["M9", 39.984, 212.505],
  ["M9", 39.984, 218.505],
  ["M9", 29.984, 206.505],
  ["M9", 29.984, 212.505],
  ["M9", 29.984, 218.505],
  ["M9", 39.984, 256.505],
  ["M9", 39.984, 262.505],
  ["M9", 39.984, 268.505],
  ["M9", 29.984, 256.505],
  ["M9", 29.984, 262.505],
  ["M9", 29.984, 268.505],
  ["M9", 39.984, 306.505],
  ["M9", 39.984, 312.505],
  ["M9", 39.984, 318.505],
  ["M9", 29.984, 306.505],
  ["M9", 29.984, 312.505],
  ["M9", 29.984, 318.505],
  ["M9", 39.984, 356.505],
  ["M9", 39.984, 362.505],
  ["M9", 39.984, 368.505],
  ["M9", 29.984, 356.505],
  ["M9", 29.984, 362.505],
  ["M9", 29.984, 368.505],
  ["M9", 39.984, 406.505],
  ["M9", 39.984, 412.505],
  ["M9", 39.984, 418.505],
  ["M9", 29.984, 406.505],
  ["M9", 29.984, 412.505],
  ["M9", 29.984, 418.505],
  ["M9", 39.984, 456.505],
  ["M9", 39.984, 462.505],
  ["M9", 39.984, 468.505],
  ["M9", 29.984, 456.505],
  ["M9", 29.984, 462.505],
  ["M9", 29.984, 468.505],
  ["M9", 39.984, 506.505],
  ["M9", 39.984, 512.505],
  ["M9", 39.984, 518.505],
  ["M9", 29.984, 506.505],
  ["M9", 29.984, 512.505],
  ["M9", 29.984, 518.505],
  ["M9", 39.984, 556.505],
  ["M9", 39.984, 562.505],
  ["M9", 39.984, 568.505],
  ["M9", 29.984, 556.505],
  ["M9", 29.984, 562.505],
  ["M9", 29.984, 568.505],
  ["M9", 39.984, 606.505],
  ["M9", 39.984, 612.505],
  ["M9", 39.984, 618.505],
  ["M9", 29.984, 606.505],
  ["M9", 29.984, 612.505],
  ["M9", 29.984, 618.505],
  ["M9", 39.984, 656.505],
  ["M9", 39.984, 662.505],
  ["M9", 39.984, 668.505],
  ["M9", 29.984, 656.505],
  ["M9", 29.984, 662.505],
  ["M9", 29.984, 668.505],
  ["M9", 39.984, 706.505],
  ["M9", 39.984, 712.505],
  ["M9", 39.984, 718.505],
  ["M9", 29.984, 706.505],
  ["M9", 29.984, 712.505],
  ["M9", 29.984, 718.505],
  ["M9", 39.984, 756.505],
  ["M9", 39.984, 762.505],
  ["M9", 39.984, 768.505],
  ["M9", 29.984, 756.505],
  ["M9", 29.984, 762.505],
  ["M9", 29.984, 768.505],
  ["M9", 89.984, 31.505],
  ["M9", 89.984, 37.505],
  ["M9", 89.984, 43.505],
  ["M9", 79.984, 31.505],
  ["M9", 79.984, 37.505],
  ["M9", 79.984, 43.505],
  ["M9", 89.984, 81.505],
  ["M9", 89.984, 87.505],
  ["M9", 89.984, 93.505],
  ["M9", 79.984, 81.505],
  ["M9", 79.984, 87.505],
  ["M9", 79.984, 93.505],
  ["M9", 89.984, 131.505],
  ["M9", 89.984, 137.505],
  ["M9", 89.984, 143.505],
  ["M9", 79.984, 131.505],
  ["M9", 79.984, 137.505],
  ["M9", 79.984, 143.505],
  ["M9", 89.984, 181.505],
  ["M9", 89.984, 187.505],
  ["M9", 89.984, 193.505],
  ["M9", 79.984, 181.505],
  ["M9", 79.984, 187.505],
  ["M9", 79.984, 193.505],
  ["M9", 89.984, 231.505],
  ["M9", 89.984, 237.505],
  ["M9", 89.984, 243.505],
  ["M9", 79.984, 231.505],
  ["M9", 79.984, 237.505],
  ["M9", 79.984, 243.505],
  ["M9", 89.984, 281.505],
  ["M9", 89.984, 287.505],
  ["M9", 89.984, 293.505],
  ["M9", 79.984, 281.505],
  ["M9", 79.984, 287.505],
  ["M9", 79.984, 293.505],
  ["M9", 89.984, 331.505],
  ["M9", 89.984, 337.505],
  ["M9", 89.984, 343.505],
  ["M9", 79.984, 331.505],
  ["M9", 79.984, 337.505],
  ["M9", 79.984, 343.505],
  ["M9", 89.984, 381.505],
  ["M9", 89.984, 387.505],
  ["M9", 89.984, 393.505],
  ["M9", 79.984, 381.505],
  ["M9", 79.984, 387.505],
  ["M9", 79.984, 393.505],
  ["M9", 89.984, 431.505],
  ["M9", 89.984, 437.505],
  ["M9", 89.984, 443.505],
  ["M9", 79.984, 431.505],
  ["M9", 79.984, 437.505],
  ["M9", 79.984, 443.505],
  ["M9", 89.984, 481.505],
  ["M9", 89.984, 487.505],
  ["M9", 89.984, 493.505],
  ["M9", 79.984, 481.505],
  ["M9", 79.984, 487.505],
  ["M9", 79.984, 493.505],
  ["M9", 89.984, 531.505],
  ["M9", 89.984, 537.505],
  ["M9", 89.984, 543.505],
  ["M9", 79.984, 531.505],
  ["M9", 79.984, 537.505],
  ["M9", 79.984, 543.505],
  ["M9", 89.984, 581.505],
  ["M9", 89.984, 587.505],
  ["M9", 89.984, 593.505],
  ["M9", 79.984, 581.505],
  ["M9", 79.984, 587.505],
  ["M9", 79.984, 593.505],
  ["M9", 89.984, 631.505],
  ["M9", 89.984, 637.505],
  ["M9", 89.984, 643.505],
  ["M9", 79.984, 631.505],
  ["M9", 79.984, 637.505],
  ["M9", 79.984, 643.505],
  ["M9", 89.984, 681.505],
  ["M9", 89.984, 687.505],
  ["M9", 89.984, 693.505],
  ["M9", 79.984, 681.505],
  ["M9", 79.984, 687.505],
  ["M9", 79.984, 693.505],
  ["M9", 89.984, 731.505],
  ["M9", 89.984, 737.505],
  ["M9", 89.984, 743.505],
  ["M9", 79.984, 731.505],
  ["M9", 79.984, 737.505],
  ["M9", 79.984, 743.505],
  ["M9", 89.984, 781.505],
  ["M9", 89.984, 787.505],
  ["M9", 89.984, 793.505],
  ["M9", 79.984, 781.505],
  ["M9", 79.984, 787.505],
  ["M9", 79.984, 793.505],
  ["M9", 139.984, 12.505],
  ["M9", 139.984, 18.505],
  ["M9", 129.984, 12.505],
  ["M9", 129.984, 18.505],
  ["M9", 139.984, 56.505],
  ["M9", 139.984, 62.505],
  ["M9", 139.984, 68.505],
  ["M9", 129.984, 56.505],
  ["M9", 129.984, 62.505],
  ["M9", 129.984, 68.505],
  ["M9", 139.984, 106.505],
  ["M9", 139.984, 112.505],
  ["M9", 139.984, 118.505],
  ["M9", 129.984, 106.505],
  ["M9", 129.984, 112.505],
  ["M9", 129.984, 118.505],
  ["M9", 139.984, 156.505],
  ["M9", 139.984, 162.505],
  ["M9", 139.984, 168.505],
  ["M9", 129.984, 156.505],
  ["M9", 129.984, 162.505],
  ["M9", 129.984, 168.505],
  ["M9", 139.984, 206.505],
  ["M9", 139.984, 212.505],
  ["M9", 139.984, 218.505],
  ["M9", 129.984, 206.505],
  ["M9", 129.984, 212.505],
  ["M9", 129.984, 218.505],
  ["M9", 139.984, 256.505],
  ["M9", 139.984, 262.505],
  ["M9", 139.984, 268.505],
  ["M9", 129.984, 256.505],
  ["M9", 129.984, 262.505],
  ["M9", 129.984, 268.505],
  ["M9", 139.984, 306.505],
  ["M9", 139.984, 312.505],
  ["M9", 139.984, 318.505],
  ["M9", 129.984, 306.505],
  ["M9", 129.984, 312.505],
  ["M9", 129.984, 318.505],
  ["M9", 139.984, 356.505],
  ["M9", 139.984, 362.505],
  ["M9", 139.984, 368.505],
  ["M9", 129.984, 356.505],
  ["M9", 129.984, 362.505],
  ["M9", 129.984, 368.505],
  ["M9", 139.984, 406.505],
  ["M9", 139.984, 412.505],
  ["M9", 139.984, 418.505],
  ["M9", 129.984, 406.505],
  ["M9", 129.984, 412.505],
  ["M9", 129.984, 418.505],
  ["M9", 139.984, 456.505],
  ["M9", 139.984, 462.505],
  ["M9", 139.984, 468.505],
  ["M9", 129.984, 456.505],
  ["M9", 129.984, 462.505],
  ["M9", 129.984, 468.505],
  ["M9", 139.984, 506.505],
  ["M9", 139.984, 512.505],
  ["M9", 139.984, 518.505],
  ["M9", 129.984, 506.505],
  ["M9", 129.984, 512.505],
  ["M9", 129.984, 518.505],
  ["M9", 139.984, 556.505],
  ["M9", 139.984, 562.505],
  ["M9", 139.984, 568.505],
  ["M9", 129.984, 556.505],
  ["M9", 129.984, 562.505],
  ["M9", 129.984, 568.505],
  ["M9", 139.984, 606.505],
  ["M9", 139.984, 612.505],
  ["M9", 139.984, 618.505],
  ["M9", 129.984, 606.505],
  ["M9", 129.984, 612.505],
  ["M9", 129.984, 618.505],
  ["M9", 139.984, 656.505],
  ["M9", 139.984, 662.505],
  ["M9", 139.984, 668.505],
  ["M9", 129.984, 656.505],
  ["M9", 129.984, 662.505],
  ["M9", 129.984, 668.505],
  ["M9", 139.984, 706.505],
  ["M9", 139.984, 712.505],
  ["M9", 139.984, 718.505],
  ["M9", 129.984, 706.505],
  ["M9", 129.984, 712.505],
  ["M9", 129.984, 718.505],
  ["M9", 139.984, 756.505],
  ["M9", 139.984, 762.505],
  ["M9", 139.984, 768.505],
  ["M9", 129.984, 756.505],
  ["M9", 129.984, 762.505],
  ["M9", 129.984, 768.505],
  ["M9", 189.984, 31.505],
  ["M9", 189.984, 37.505],
  ["M9", 189.984, 43.505],
  ["M9", 179.984, 31.505],
  ["M9", 179.984, 37.505],
  ["M9", 179.984, 43.505],
  ["M9", 189.984, 81.505],
  ["M9", 189.984, 87.505],
  ["M9", 189.984, 93.505],
  ["M9", 179.984, 81.505],
  ["M9", 179.984, 87.505],
  ["M9", 179.984, 93.505],
  ["M9", 189.984, 131.505],
  ["M9", 189.984, 137.505],
  ["M9", 189.984, 143.505],
  ["M9", 179.984, 131.505],
  ["M9", 179.984, 137.505],
  ["M9", 179.984, 143.505],
  ["M9", 189.984, 181.505],
  ["M9", 189.984, 187.505],
  ["M9", 189.984, 193.505],
  ["M9", 179.984, 181.505],
  ["M9", 179.984, 187.505],
  ["M9", 179.984, 193.505],
  ["M9", 189.984, 231.505],
  ["M9", 189.984, 237.505],
  ["M9", 189.984, 243.505],
  ["M9", 179.984, 231.505],
  ["M9", 179.984, 237.505],
  ["M9", 179.984, 243.505],
  ["M9", 189.984, 281.505],
  ["M9", 189.984, 287.505],
  ["M9", 189.984, 293.505],
  ["M9", 179.984, 281.505],
  ["M9", 179.984, 287.505],
  ["M9", 179.984, 293.505],
  ["M9", 189.984, 331.505],
  ["M9", 189.984, 337.505],
  ["M9", 189.984, 343.505],
  ["M9", 179.984, 331.505],
  ["M9", 179.984, 337.505],
  ["M9", 179.984, 343.505],
  ["M9", 189.984, 381.505],
  ["M9", 189.984, 387.505],
  ["M9", 189.984, 393.505],
  ["M9", 179.984, 381.505],
  ["M9", 179.984, 387.505],
  ["M9", 179.984, 393.505],
  ["M9", 189.984, 431.505],
  ["M9", 189.984, 437.505],
  ["M9", 189.984, 443.505],
  ["M9", 179.984, 431.505],
  ["M9", 179.984, 437.505],
  ["M9", 179.984, 443.505],
  ["M9", 189.984, 481.505],
  ["M9", 189.984, 487.505],
  ["M9", 189.984, 493.505],
  ["M9", 179.984, 481.505],
  ["M9", 179.984, 487.505],
  ["M9", 179.984, 493.505],
  ["M9", 189.984, 531.505],
  ["M9", 189.984, 537.505],
  ["M9", 189.984, 543.505],
  ["M9", 179.984, 531.505],
  ["M9", 179.984, 537.505],
  ["M9", 179.984, 543.505],
  ["M9", 189.984, 581.505],
  ["M9", 189.984, 587.505],
  ["M9", 189.984, 593.505],
  ["M9", 179.984, 581.505],
  ["M9", 179.984, 587.505],
  ["M9", 179.984, 593.505],
  ["M9", 189.984, 631.505],
  ["M9", 189.984, 637.505],
  ["M9", 189.984, 643.505],
  ["M9", 179.984, 631.505],
  ["M9", 179.984, 637.505],
  ["M9", 179.984, 643.505],
  ["M9", 189.984, 681.505],
  ["M9", 189.984, 687.505],
  ["M9", 189.984, 693.505],
  ["M9", 179.984, 681.505],
  ["M9", 179.984, 687.505],
  ["M9", 179.984, 693.505],
  ["M9", 189.984, 731.505],
  ["M9", 189.984, 737.505],
  ["M9", 189.984, 743.505],
  ["M9", 179.984, 731.505],
  ["M9", 179.984, 737.505],
  ["M9", 179.984, 743.505],
  ["M9", 189.984, 781.505],
  ["M9", 189.984, 787.505],
  ["M9", 189.984, 793.505],
  ["M9", 179.984, 781.505],
  ["M9", 179.984, 787.505],
  ["M9", 179.984, 793.505],
]
# VSS: 64 bumps of 16 um, 336 feed points on M9
sources.VSS = [
  ["M9", 44.984, 31.505],
  ["M9", 44.984, 37.505],
  ["M9", 44.984, 43.505],
  ["M9", 34.984, 31.505],
  ["M9", 34.984, 37.505],
  ["M9", 34.984, 43.505],
  ["M9", 44.984, 81.505],
  ["M9", 44.984, 87.505],
  ["M9", 44.984, 93.505],
  ["M9", 34.984, 81.505],
  ["M9", 34.984, 87.505],
  ["M9", 34.984, 93.505],
  ["M9", 44.984, 131.505],
  ["M9", 44.984, 137.505],
  ["M9", 44.984, 143.505],
  ["M9", 34.984, 131.505],
  ["M9", 34.984, 137.505],
  ["M9", 34.984, 143.505],
  ["M9", 44.984, 181.505],
  ["M9", 44.984, 187.505],
  ["M9", 44.984, 193.505],
  ["M9", 34.984, 181.505],
  ["M9", 34.984, 187.505],
  ["M9", 34.984, 193.505],
  ["M9", 44.984, 231.505],
  ["M9", 44.984, 237.505],
  ["M9", 44.984, 243.505],
  ["M9", 34.984, 231.505],
  ["M9", 34.984, 237.505],
  ["M9", 34.984, 243.505],
  ["M9", 44.984, 281.505],
  ["M9", 44.984, 287.505],
  ["M9", 44.984, 293.505],
  ["M9", 34.984, 281.505],
  ["M9", 34.984, 287.505],
  ["M9", 34.984, 293.505],
  ["M9", 44.984, 331.505],
  ["M9", 44.984, 337.505],
  ["M9", 44.984, 343.505],
  ["M9", 34.984, 331.505],
  ["M9", 34.984, 337.505],
  ["M9", 34.984, 343.505],
  ["M9", 44.984, 381.505],
  ["M9", 44.984, 387.505],
  ["M9", 44.984, 393.505],
  ["M9", 34.984, 381.505],
  ["M9", 34.984, 387.505],
  ["M9", 34.984, 393.505],
  ["M9", 44.984, 431.505],
  ["M9", 44.984, 437.505],
  ["M9", 44.984, 443.505],
  ["M9", 34.984, 431.505],
  ["M9", 34.984, 437.505],
  ["M9", 34.984, 443.505],
  ["M9", 44.984, 481.505],
  ["M9", 44.984, 487.505],
  ["M9", 44.984, 493.505],
  ["M9", 34.984, 481.505],
  ["M9", 34.984, 487.505],
  ["M9", 34.984, 493.505],
  ["M9", 44.984, 531.505],
  ["M9", 44.984, 537.505],
  ["M9", 44.984, 543.505],
  ["M9", 34.984, 531.505],
  ["M9", 34.984, 537.505],
  ["M9", 34.984, 543.505],
  ["M9", 44.984, 581.505],
  ["M9", 44.984, 587.505],
  ["M9", 44.984, 593.505],
  ["M9", 34.984, 581.505],
  ["M9", 34.984, 587.505],
  ["M9", 34.984, 593.505],
  ["M9", 44.984, 631.505],
  ["M9", 44.984, 637.505],
  ["M9", 44.984, 643.505],
  ["M9", 34.984, 631.505],
  ["M9", 34.984, 637.505],
  ["M9", 34.984, 643.505],
  ["M9", 44.984, 681.505],
  ["M9", 44.984, 687.505],
  ["M9", 44.984, 693.505],
  ["M9", 34.984, 681.505],
  ["M9", 34.984, 687.505],
  ["M9", 34.984, 693.505],
  ["M9", 44.984, 731.505],
  ["M9", 44.984, 737.505],
  ["M9", 44.984, 743.505],
  ["M9", 34.984, 731.505],
  ["M9", 34.984, 737.505],
  ["M9", 34.984, 743.505],
  ["M9", 44.984, 781.505],
  ["M9", 44.984, 787.505],
  ["M9", 44.984, 793.505],
  ["M9", 34.984, 781.505],
  ["M9", 34.984, 787.505],
  ["M9", 34.984, 793.505],
  ["M9", 94.984, 6.505],
  ["M9", 94.984, 12.505],
  ["M9", 94.984, 18.505],
  ["M9", 84.984, 6.505],
  ["M9", 84.984, 12.505],
  ["M9", 84.984, 18.505],
  ["M9", 94.984, 56.505],
  ["M9", 94.984, 62.505],
  ["M9", 94.984, 68.505],
  ["M9", 84.984, 56.505],
  ["M9", 84.984, 62.505],
  ["M9", 84.984, 68.505],
  ["M9", 94.984, 106.505],
  ["M9", 94.984, 112.505],
  ["M9", 94.984, 118.505],
  ["M9", 84.984, 106.505],
  ["M9", 84.984, 112.505],
  ["M9", 84.984, 118.505],
  ["M9", 94.984, 156.505],
  ["M9", 94.984, 162.505],
  ["M9", 94.984, 168.505],
  ["M9", 84.984, 156.505],
  ["M9", 84.984, 162.505],
  ["M9", 84.984, 168.505],
  ["M9", 94.984, 206.505],
  ["M9", 94.984, 212.505],
  ["M9", 94.984, 218.505],
  ["M9", 84.984, 206.505],
  ["M9", 84.984, 212.505],
  ["M9", 84.984, 218.505],
  ["M9", 94.984, 256.505],
  ["M9", 94.984, 262.505],
  ["M9", 94.984, 268.505],
  ["M9", 84.984, 256.505],
  ["M9", 84.984, 262.505],
  ["M9", 84.984, 268.505],
  ["M9", 94.984, 306.505],
  ["M9", 94.984, 312.505],
  ["M9", 94.984, 318.505],
  ["M9", 84.984, 306.505],
  ["M9", 84.984, 312.505],
  ["M9", 84.984, 318.505],
  ["M9", 94.984, 356.505],
  ["M9", 94.984, 362.505],
  ["M9", 94.984, 368.505],
  ["M9", 84.984, 356.505],
  ["M9", 84.984, 362.505],
  ["M9", 84.984, 368.505],
  ["M9", 94.984, 406.505],
  ["M9", 94.984, 412.505],
  ["M9", 94.984, 418.505],
  ["M9", 84.984, 406.505],
  ["M9", 84.984, 412.505],
  ["M9", 84.984, 418.505],
  ["M9", 94.984, 456.505],
  ["M9", 94.984, 462.505],
  ["M9", 94.984, 468.505],
  ["M9", 84.984, 456.505],
  ["M9", 84.984, 462.505],
  ["M9", 84.984, 468.505],
  ["M9", 94.984, 506.505],
  ["M9", 94.984, 512.505],
  ["M9", 94.984, 518.505],
  ["M9", 84.984, 506.505],
  ["M9", 84.984, 512.505],
  ["M9", 84.984, 518.505],
  ["M9", 94.984, 556.505],
  ["M9", 94.984, 562.505],
  ["M9", 94.984, 568.505],
  ["M9", 84.984, 556.505],
  ["M9", 84.984, 562.505],
  ["M9", 84.984, 568.505],
  ["M9", 94.984, 606.505],
  ["M9", 94.984, 612.505],
  ["M9", 94.984, 618.505],
  ["M9", 84.984, 606.505],
  ["M9", 84.984, 612.505],
  ["M9", 84.984, 618.505],
  ["M9", 94.984, 656.505],
  ["M9", 94.984, 662.505],
  ["M9", 94.984, 668.505],
  ["M9", 84.984, 656.505],
  ["M9", 84.984, 662.505],
  ["M9", 84.984, 668.505],
  ["M9", 94.984, 706.505],
  ["M9", 94.984, 712.505],
  ["M9", 94.984, 718.505],
  ["M9", 84.984, 706.505],
  ["M9", 84.984, 712.505],
  ["M9", 84.984, 718.505],
  ["M9", 94.984, 756.505],
  ["M9", 94.984, 762.505],
  ["M9", 94.984, 768.505],
  ["M9", 84.984, 756.505],
  ["M9", 84.984, 762.505],
  ["M9", 84.984, 768.505],
  ["M9", 144.984, 31.505],
  ["M9", 144.984, 37.505],
  ["M9", 144.984, 43.505],
  ["M9", 134.984, 31.505],
  ["M9", 134.984, 37.505],
  ["M9", 134.984, 43.505],
  ["M9", 144.984, 81.505],
  ["M9", 144.984, 87.505],
  ["M9", 144.984, 93.505],
  ["M9", 134.984, 81.505],
  ["M9", 134.984, 87.505],
  ["M9", 134.984, 93.505],
  ["M9", 144.984, 131.505],
  ["M9", 144.984, 137.505],
  ["M9", 144.984, 143.505],
  ["M9", 134.984, 131.505],
  ["M9", 134.984, 137.505],
  ["M9", 134.984, 143.505],
  ["M9", 144.984, 181.505],
  ["M9", 144.984, 187.505],
  ["M9", 144.984, 193.505],
  ["M9", 134.984, 181.505],
  ["M9", 134.984, 187.505],
  ["M9", 134.984, 193.505],
  ["M9", 144.984, 231.505],
  ["M9", 144.984, 237.505],
  ["M9", 144.984, 243.505],
  ["M9", 134.984, 231.505],
  ["M9", 134.984, 237.505],
  ["M9", 134.984, 243.505],
  ["M9", 144.984, 281.505],
  ["M9", 144.984, 287.505],
  ["M9", 144.984, 293.505],
  ["M9", 134.984, 281.505],
  ["M9", 134.984, 287.505],
  ["M9", 134.984, 293.505],
  ["M9", 144.984, 331.505],
  ["M9", 144.984, 337.505],
  ["M9", 144.984, 343.505],
  ["M9", 134.984, 331.505],
  ["M9", 134.984, 337.505],
  ["M9", 134.984, 343.505],
  ["M9", 144.984, 381.505],
  ["M9", 144.984, 387.505],
  ["M9", 144.984, 393.505],
  ["M9", 134.984, 381.505],
  ["M9", 134.984, 387.505],
  ["M9", 134.984, 393.505],
  ["M9", 144.984, 431.505],
  ["M9", 144.984, 437.505],
  ["M9", 144.984, 443.505],
  ["M9", 134.984, 431.505],
  ["M9", 134.984, 437.505],
  ["M9", 134.984, 443.505],
  ["M9", 144.984, 481.505],
  ["M9", 144.984, 487.505],
  ["M9", 144.984, 493.505],
  ["M9", 134.984, 481.505],
  ["M9", 134.984, 487.505],
  ["M9", 134.984, 493.505],
  ["M9", 144.984, 531.505],
  ["M9", 144.984, 537.505],
  ["M9", 144.984, 543.505],
  ["M9", 134.984, 531.505],
  ["M9", 134.984, 537.505],
  ["M9", 134.984, 543.505],
  ["M9", 144.984, 581.505],
  ["M9", 144.984, 587.505],
  ["M9", 144.984, 593.505],
  ["M9", 134.984, 581.505],
  ["M9", 134.984, 587.505],
  ["M9", 134.984, 593.505],
  ["M9", 144.984, 631.505],
  ["M9", 144.984, 637.505],
  ["M9", 144.984, 643.505],
  ["M9", 134.984, 631.505],
  ["M9", 134.984, 637.505],
  ["M9", 134.984, 643.505],
  ["M9", 144.984, 681.505],
  ["M9", 144.984, 687.505],
  ["M9", 144.984, 693.505],
  ["M9", 134.984, 681.505],
  ["M9", 134.984, 687.505],
  ["M9", 134.984, 693.505],
  ["M9", 144.984, 731.505],
  ["M9", 144.984, 737.505],
  ["M9", 144.984, 743.505],
  ["M9", 134.984, 731.505],
  ["M9", 134.984, 737.505],
  ["M9", 134.984, 743.505],
  ["M9", 144.984, 781.505],
  ["M9", 144.984, 787.505],
  ["M9", 144.984, 793.505],
  ["M9", 134.984, 781.505],
  ["M9", 134.984, 787.505],
  ["M9", 134.984, 793.505],
  ["M9", 184.984, 6.505],
  ["M9", 184.984, 12.505],
  ["M9", 184.984, 18.505],
  ["M9", 184.984, 56.505],
  ["M9", 184.984, 62.505],
  ["M9", 184.984, 68.505],
  ["M9", 184.984, 106.505],
  ["M9", 184.984, 112.505],
  ["M9", 184.984, 118.505],
  ["M9", 184.984, 156.505],
  ["M9", 184.984, 162.505],
  ["M9", 184.984, 168.505],
  ["M9", 184.984, 206.505],
  ["M9", 184.984, 212.505],
  ["M9", 184.984, 218.505],
  ["M9", 184.984, 256.505],
  ["M9", 184.984, 262.505],
  ["M9", 184.984, 268.505],
  ["M9", 184.984, 306.505],
  ["M9", 184.984, 312.505],
  ["M9", 184.984, 318.505],
  ["M9", 184.984, 356.505],
  ["M9", 184.984, 362.505],
  ["M9", 184.984, 368.505],
  ["M9", 184.984, 406.505],
  ["M9", 184.984, 412.505],
  ["M9", 184.984, 418.505],
  ["M9", 184.984, 456.505],
  ["M9", 184.984, 462.505],
  ["M9", 184.984, 468.505],
  ["M9", 184.984, 506.505],
  ["M9", 184.984, 512.505],
  ["M9", 184.984, 518.505],
  ["M9", 184.984, 556.505],
  ["M9", 184.984, 562.505],
  ["M9", 184.984, 568.505],
  ["M9", 184.984, 606.505],
  ["M9", 184.984, 612.505],
  ["M9", 184.984, 618.505],
  ["M9", 184.984, 656.505],
  ["M9", 184.984, 662.505],
  ["M9", 184.984, 668.505],
  ["M9", 184.984, 706.505],
  ["M9", 184.984, 712.505],
  ["M9", 184.984, 718.505],
  ["M9", 184.984, 756.505],
  ["M9", 184.984, 762.505],
  ["M9", 184.984, 768.505],
]
