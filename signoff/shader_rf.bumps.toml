# bump map of shader_rf, written by flow/scripts/top_bump_map.py from 2_floorplan.odb
[power]
# VDD: 64 bumps of 16 um, 576 feed points on M9
sources.VDD = [
  ["M9", 41.224, 6.505],
  ["M9", 41.224, 12.505],
  ["M9", 41.224, 18.505],
  ["M9", 36.224, 6.505],
  ["M9", 36.224, 12.505],
  ["M9", 36.224, 18.505],
  ["M9", 31.224, 6.505],
  ["M9", 31.224, 12.505],
  ["M9", 31.224, 18.505],
  ["M9", 41.224, 56.505],
  ["M9", 41.224, 62.505],
  ["M9", 41.224, 68.505],
  ["M9", 36.224, 56.505],
  ["M9", 36.224, 62.505],
  ["M9", 36.224, 68.505],
  ["M9", 31.224, 56.505],
  ["M9", 31.224, 62.505],
  ["M9", 31.224, 68.505],
  ["M9", 41.224, 106.505],
  ["M9", 41.224, 112.505],
  ["M9", 41.224, 118.505],
  ["M9", 36.224, 106.505],
  ["M9", 36.224, 112.505],
  ["M9", 36.224, 118.505],
  ["M9", 31.224, 106.505],
  ["M9", 31.224, 112.505],
  ["M9", 31.224, 118.505],
  ["M9", 41.224, 156.505],
  ["M9", 41.224, 162.505],
  ["M9", 41.224, 168.505],
  ["M9", 36.224, 156.505],
  ["M9", 36.224, 162.505],
  ["M9", 36.224, 168.505],
  ["M9", 31.224, 156.505],
  ["M9", 31.224, 162.505],
  ["M9", 31.224, 168.505],
  ["M9", 41.224, 206.505],
  ["M9", 41.224, 212.505],
  ["M9", 41.224, 218.505],
  ["M9", 36.224, 206.505],
  ["M9", 36.224, 212.505],
  ["M9", 36.224, 218.505],
  ["M9", 31.224, 206.505],
  ["M9", 31.224, 212.505],
  ["M9", 31.224, 218.505],
  ["M9", 41.224, 256.505],
  ["M9", 41.224, 262.505],
  ["M9", 41.224, 268.505],
  ["M9", 36.224, 256.505],
  ["M9", 36.224, 262.505],
  ["M9", 36.224, 268.505],
  ["M9", 31.224, 256.505],
  ["M9", 31.224, 262.505],
  ["M9", 31.224, 268.505],
  ["M9", 41.224, 306.505],
  ["M9", 41.224, 312.505],
  ["M9", 41.224, 318.505],
  ["M9", 36.224, 306.505],
  ["M9", 36.224, 312.505],
  ["M9", 36.224, 318.505],
  ["M9", 31.224, 306.505],
  ["M9", 31.224, 312.505],
  ["M9", 31.224, 318.505],
  ["M9", 41.224, 356.505],
  ["M9", 41.224, 362.505],
  ["M9", 41.224, 368.505],
  ["M9", 36.224, 356.505],
  ["M9", 36.224, 362.505],
  ["M9", 36.224, 368.505],
  ["M9", 31.224, 356.505],
  ["M9", 31.224, 362.505],
  ["M9", 31.224, 368.505],
  ["M9", 41.224, 406.505],
  ["M9", 41.224, 412.505],
  ["M9", 41.224, 418.505],
  ["M9", 36.224, 406.505],
  ["M9", 36.224, 412.505],
  ["M9", 36.224, 418.505],
  ["M9", 31.224, 406.505],
  ["M9", 31.224, 412.505],
  ["M9", 31.224, 418.505],
  ["M9", 41.224, 456.505],
  ["M9", 41.224, 462.505],
  ["M9", 41.224, 468.505],
  ["M9", 36.224, 456.505],
  ["M9", 36.224, 462.505],
  ["M9", 36.224, 468.505],
  ["M9", 31.224, 456.505],
  ["M9", 31.224, 462.505],
  ["M9", 31.224, 468.505],
  ["M9", 41.224, 506.505],
  ["M9", 41.224, 512.505],
  ["M9", 41.224, 518.505],
  ["M9", 36.224, 506.505],
  ["M9", 36.224, 512.505],
  ["M9", 36.224, 518.505],
  ["M9", 31.224, 506.505],
  ["M9", 31.224, 512.505],
  ["M9", 31.224, 518.505],
  ["M9", 41.224, 556.505],
  ["M9", 41.224, 562.505],
  ["M9", 41.224, 568.505],
  ["M9", 36.224, 556.505],
  ["M9", 36.224, 562.505],
  ["M9", 36.224, 568.505],
  ["M9", 31.224, 556.505],
  ["M9", 31.224, 562.505],
  ["M9", 31.224, 568.505],
  ["M9", 41.224, 606.505],
  ["M9", 41.224, 612.505],
  ["M9", 41.224, 618.505],
  ["M9", 36.224, 606.505],
  ["M9", 36.224, 612.505],
  ["M9", 36.224, 618.505],
  ["M9", 31.224, 606.505],
  ["M9", 31.224, 612.505],
  ["M9", 31.224, 618.505],
  ["M9", 41.224, 656.505],
  ["M9", 41.224, 662.505],
  ["M9", 41.224, 668.505],
  ["M9", 36.224, 656.505],
  ["M9", 36.224, 662.505],
  ["M9", 36.224, 668.505],
  ["M9", 31.224, 656.505],
  ["M9", 31.224, 662.505],
  ["M9", 31.224, 668.505],
  ["M9", 41.224, 706.505],
  ["M9", 41.224, 712.505],
  ["M9", 41.224, 718.505],
  ["M9", 36.224, 706.505],
  ["M9", 36.224, 712.505],
  ["M9", 36.224, 718.505],
  ["M9", 31.224, 706.505],
  ["M9", 31.224, 712.505],
  ["M9", 31.224, 718.505],
  ["M9", 41.224, 756.505],
  ["M9", 41.224, 762.505],
  ["M9", 41.224, 768.505],
  ["M9", 36.224, 756.505],
  ["M9", 36.224, 762.505],
  ["M9", 36.224, 768.505],
  ["M9", 31.224, 756.505],
  ["M9", 31.224, 762.505],
  ["M9", 31.224, 768.505],
  ["M9", 91.224, 31.505],
  ["M9", 91.224, 37.505],
  ["M9", 91.224, 43.505],
  ["M9", 86.224, 31.505],
  ["M9", 86.224, 37.505],
  ["M9", 86.224, 43.505],
  ["M9", 81.224, 31.505],
  ["M9", 81.224, 37.505],
  ["M9", 81.224, 43.505],
  ["M9", 91.224, 81.505],
  ["M9", 91.224, 87.505],
  ["M9", 91.224, 93.505],
  ["M9", 86.224, 81.505],
  ["M9", 86.224, 87.505],
  ["M9", 86.224, 93.505],
  ["M9", 81.224, 81.505],
  ["M9", 81.224, 87.505],
  ["M9", 81.224, 93.505],
  ["M9", 91.224, 131.505],
  ["M9", 91.224, 137.505],
  ["M9", 91.224, 143.505],
  ["M9", 86.224, 131.505],
  ["M9", 86.224, 137.505],
  ["M9", 86.224, 143.505],
  ["M9", 81.224, 131.505],
  ["M9", 81.224, 137.505],
  ["M9", 81.224, 143.505],
  ["M9", 91.224, 181.505],
  ["M9", 91.224, 187.505],
  ["M9", 91.224, 193.505],
  ["M9", 86.224, 181.505],
  ["M9", 86.224, 187.505],
  ["M9", 86.224, 193.505],
  ["M9", 81.224, 181.505],
  ["M9", 81.224, 187.505],
  ["M9", 81.224, 193.505],
  ["M9", 91.224, 231.505],
  ["M9", 91.224, 237.505],
  ["M9", 91.224, 243.505],
  ["M9", 86.224, 231.505],
  ["M9", 86.224, 237.505],
  ["M9", 86.224, 243.505],
  ["M9", 81.224, 231.505],
  ["M9", 81.224, 237.505],
  ["M9", 81.224, 243.505],
  ["M9", 91.224, 281.505],
  ["M9", 91.224, 287.505],
  ["M9", 91.224, 293.505],
  ["M9", 86.224, 281.505],
  ["M9", 86.224, 287.505],
  ["M9", 86.224, 293.505],
  ["M9", 81.224, 281.505],
  ["M9", 81.224, 287.505],
  ["M9", 81.224, 293.505],
  ["M9", 91.224, 331.505],
  ["M9", 91.224, 337.505],
  ["M9", 91.224, 343.505],
  ["M9", 86.224, 331.505],
  ["M9", 86.224, 337.505],
  ["M9", 86.224, 343.505],
  ["M9", 81.224, 331.505],
  ["M9", 81.224, 337.505],
  ["M9", 81.224, 343.505],
  ["M9", 91.224, 381.505],
  ["M9", 91.224, 387.505],
  ["M9", 91.224, 393.505],
  ["M9", 86.224, 381.505],
  ["M9", 86.224, 387.505],
  ["M9", 86.224, 393.505],
  ["M9", 81.224, 381.505],
  ["M9", 81.224, 387.505],
  ["M9", 81.224, 393.505],
  ["M9", 91.224, 431.505],
  ["M9", 91.224, 437.505],
  ["M9", 91.224, 443.505],
  ["M9", 86.224, 431.505],
  ["M9", 86.224, 437.505],
  ["M9", 86.224, 443.505],
  ["M9", 81.224, 431.505],
  ["M9", 81.224, 437.505],
  ["M9", 81.224, 443.505],
  ["M9", 91.224, 481.505],
  ["M9", 91.224, 487.505],
  ["M9", 91.224, 493.505],
  ["M9", 86.224, 481.505],
  ["M9", 86.224, 487.505],
  ["M9", 86.224, 493.505],
  ["M9", 81.224, 481.505],
  ["M9", 81.224, 487.505],
  ["M9", 81.224, 493.505],
  ["M9", 91.224, 531.505],
  ["M9", 91.224, 537.505],
  ["M9", 91.224, 543.505],
  ["M9", 86.224, 531.505],
  ["M9", 86.224, 537.505],
  ["M9", 86.224, 543.505],
  ["M9", 81.224, 531.505],
  ["M9", 81.224, 537.505],
  ["M9", 81.224, 543.505],
  ["M9", 91.224, 581.505],
  ["M9", 91.224, 587.505],
  ["M9", 91.224, 593.505],
  ["M9", 86.224, 581.505],
  ["M9", 86.224, 587.505],
  ["M9", 86.224, 593.505],
  ["M9", 81.224, 581.505],
  ["M9", 81.224, 587.505],
  ["M9", 81.224, 593.505],
  ["M9", 91.224, 631.505],
  ["M9", 91.224, 637.505],
  ["M9", 91.224, 643.505],
  ["M9", 86.224, 631.505],
  ["M9", 86.224, 637.505],
  ["M9", 86.224, 643.505],
  ["M9", 81.224, 631.505],
  ["M9", 81.224, 637.505],
  ["M9", 81.224, 643.505],
  ["M9", 91.224, 681.505],
  ["M9", 91.224, 687.505],
  ["M9", 91.224, 693.505],
  ["M9", 86.224, 681.505],
  ["M9", 86.224, 687.505],
  ["M9", 86.224, 693.505],
  ["M9", 81.224, 681.505],
  ["M9", 81.224, 687.505],
  ["M9", 81.224, 693.505],
  ["M9", 91.224, 731.505],
  ["M9", 91.224, 737.505],
  ["M9", 91.224, 743.505],
  ["M9", 86.224, 731.505],
  ["M9", 86.224, 737.505],
  ["M9", 86.224, 743.505],
  ["M9", 81.224, 731.505],
  ["M9", 81.224, 737.505],
  ["M9", 81.224, 743.505],
  ["M9", 91.224, 781.505],
  ["M9", 91.224, 787.505],
  ["M9", 91.224, 793.505],
  ["M9", 86.224, 781.505],
  ["M9", 86.224, 787.505],
  ["M9", 86.224, 793.505],
  ["M9", 81.224, 781.505],
  ["M9", 81.224, 787.505],
  ["M9", 81.224, 793.505],
  ["M9", 141.224, 6.505],
  ["M9", 141.224, 12.505],
  ["M9", 141.224, 18.505],
  ["M9", 136.224, 6.505],
  ["M9", 136.224, 12.505],
  ["M9", 136.224, 18.505],
  ["M9", 131.224, 6.505],
  ["M9", 131.224, 12.505],
  ["M9", 131.224, 18.505],
  ["M9", 141.224, 56.505],
  ["M9", 141.224, 62.505],
  ["M9", 141.224, 68.505],
  ["M9", 136.224, 56.505],
  ["M9", 136.224, 62.505],
  ["M9", 136.224, 68.505],
  ["M9", 131.224, 56.505],
  ["M9", 131.224, 62.505],
  ["M9", 131.224, 68.505],
  ["M9", 141.224, 106.505],
  ["M9", 141.224, 112.505],
  ["M9", 141.224, 118.505],
  ["M9", 136.224, 106.505],
  ["M9", 136.224, 112.505],
  ["M9", 136.224, 118.505],
  ["M9", 131.224, 106.505],
  ["M9", 131.224, 112.505],
  ["M9", 131.224, 118.505],
  ["M9", 141.224, 156.505],
  ["M9", 141.224, 162.505],
  ["M9", 141.224, 168.505],
  ["M9", 136.224, 156.505],
  ["M9", 136.224, 162.505],
  ["M9", 136.224, 168.505],
  ["M9", 131.224, 156.505],
  ["M9", 131.224, 162.505],
  ["M9", 131.224, 168.505],
  ["M9", 141.224, 206.505],
  ["M9", 141.224, 212.505],
  ["M9", 141.224, 218.505],
  ["M9", 136.224, 206.505],
  ["M9", 136.224, 212.505],
  ["M9", 136.224, 218.505],
  ["M9", 131.224, 206.505],
  ["M9", 131.224, 212.505],
  ["M9", 131.224, 218.505],
  ["M9", 141.224, 256.505],
  ["M9", 141.224, 262.505],
  ["M9", 141.224, 268.505],
  ["M9", 136.224, 256.505],
  ["M9", 136.224, 262.505],
  ["M9", 136.224, 268.505],
  ["M9", 131.224, 256.505],
  ["M9", 131.224, 262.505],
  ["M9", 131.224, 268.505],
  ["M9", 141.224, 306.505],
  ["M9", 141.224, 312.505],
  ["M9", 141.224, 318.505],
  ["M9", 136.224, 306.505],
  ["M9", 136.224, 312.505],
  ["M9", 136.224, 318.505],
  ["M9", 131.224, 306.505],
  ["M9", 131.224, 312.505],
  ["M9", 131.224, 318.505],
  ["M9", 141.224, 356.505],
  ["M9", 141.224, 362.505],
  ["M9", 141.224, 368.505],
  ["M9", 136.224, 356.505],
  ["M9", 136.224, 362.505],
  ["M9", 136.224, 368.505],
  ["M9", 131.224, 356.505],
  ["M9", 131.224, 362.505],
  ["M9", 131.224, 368.505],
  ["M9", 141.224, 406.505],
  ["M9", 141.224, 412.505],
  ["M9", 141.224, 418.505],
  ["M9", 136.224, 406.505],
  ["M9", 136.224, 412.505],
  ["M9", 136.224, 418.505],
  ["M9", 131.224, 406.505],
  ["M9", 131.224, 412.505],
  ["M9", 131.224, 418.505],
  ["M9", 141.224, 456.505],
  ["M9", 141.224, 462.505],
  ["M9", 141.224, 468.505],
  ["M9", 136.224, 456.505],
  ["M9", 136.224, 462.505],
  ["M9", 136.224, 468.505],
  ["M9", 131.224, 456.505],
  ["M9", 131.224, 462.505],
  ["M9", 131.224, 468.505],
  ["M9", 141.224, 506.505],
  ["M9", 141.224, 512.505],
  ["M9", 141.224, 518.505],
  ["M9", 136.224, 506.505],
  ["M9", 136.224, 512.505],
  ["M9", 136.224, 518.505],
  ["M9", 131.224, 506.505],
  ["M9", 131.224, 512.505],
  ["M9", 131.224, 518.505],
  ["M9", 141.224, 556.505],
  ["M9", 141.224, 562.505],
  ["M9", 141.224, 568.505],
  ["M9", 136.224, 556.505],
  ["M9", 136.224, 562.505],
  ["M9", 136.224, 568.505],
  ["M9", 131.224, 556.505],
  ["M9", 131.224, 562.505],
  ["M9", 131.224, 568.505],
  ["M9", 141.224, 606.505],
  ["M9", 141.224, 612.505],
  ["M9", 141.224, 618.505],
  ["M9", 136.224, 606.505],
  ["M9", 136.224, 612.505],
  ["M9", 136.224, 618.505],
  ["M9", 131.224, 606.505],
  ["M9", 131.224, 612.505],
  ["M9", 131.224, 618.505],
  ["M9", 141.224, 656.505],
  ["M9", 141.224, 662.505],
  ["M9", 141.224, 668.505],
  ["M9", 136.224, 656.505],
  ["M9", 136.224, 662.505],
  ["M9", 136.224, 668.505],
  ["M9", 131.224, 656.505],
  ["M9", 131.224, 662.505],
  ["M9", 131.224, 668.505],
  ["M9", 141.224, 706.505],
  ["M9", 141.224, 712.505],
  ["M9", 141.224, 718.505],
  ["M9", 136.224, 706.505],
  ["M9", 136.224, 712.505],
  ["M9", 136.224, 718.505],
  ["M9", 131.224, 706.505],
  ["M9", 131.224, 712.505],
  ["M9", 131.224, 718.505],
  ["M9", 141.224, 756.505],
  ["M9", 141.224, 762.505],
  ["M9", 141.224, 768.505],
  ["M9", 136.224, 756.505],
  ["M9", 136.224, 762.505],
  ["M9", 136.224, 768.505],
  ["M9", 131.224, 756.505],
  ["M9", 131.224, 762.505],
  ["M9", 131.224, 768.505],
  ["M9", 191.224, 31.505],
  ["M9", 191.224, 37.505],
  ["M9", 191.224, 43.505],
  ["M9", 186.224, 31.505],
  ["M9", 186.224, 37.505],
  ["M9", 186.224, 43.505],
  ["M9", 181.224, 31.505],
  ["M9", 181.224, 37.505],
  ["M9", 181.224, 43.505],
  ["M9", 191.224, 81.505],
  ["M9", 191.224, 87.505],
  ["M9", 191.224, 93.505],
  ["M9", 186.224, 81.505],
  ["M9", 186.224, 87.505],
  ["M9", 186.224, 93.505],
  ["M9", 181.224, 81.505],
  ["M9", 181.224, 87.505],
  ["M9", 181.224, 93.505],
  ["M9", 191.224, 131.505],
  ["M9", 191.224, 137.505],
  ["M9", 191.224, 143.505],
  ["M9", 186.224, 131.505],
  ["M9", 186.224, 137.505],
  ["M9", 186.224, 143.505],
  ["M9", 181.224, 131.505],
  ["M9", 181.224, 137.505],
  ["M9", 181.224, 143.505],
  ["M9", 191.224, 181.505],
  ["M9", 191.224, 187.505],
  ["M9", 191.224, 193.505],
  ["M9", 186.224, 181.505],
  ["M9", 186.224, 187.505],
  ["M9", 186.224, 193.505],
  ["M9", 181.224, 181.505],
  ["M9", 181.224, 187.505],
  ["M9", 181.224, 193.505],
  ["M9", 191.224, 231.505],
  ["M9", 191.224, 237.505],
  ["M9", 191.224, 243.505],
  ["M9", 186.224, 231.505],
  ["M9", 186.224, 237.505],
  ["M9", 186.224, 243.505],
  ["M9", 181.224, 231.505],
  ["M9", 181.224, 237.505],
  ["M9", 181.224, 243.505],
  ["M9", 191.224, 281.505],
  ["M9", 191.224, 287.505],
  ["M9", 191.224, 293.505],
  ["M9", 186.224, 281.505],
  ["M9", 186.224, 287.505],
  ["M9", 186.224, 293.505],
  ["M9", 181.224, 281.505],
  ["M9", 181.224, 287.505],
  ["M9", 181.224, 293.505],
  ["M9", 191.224, 331.505],
  ["M9", 191.224, 337.505],
  ["M9", 191.224, 343.505],
  ["M9", 186.224, 331.505],
  ["M9", 186.224, 337.505],
  ["M9", 186.224, 343.505],
  ["M9", 181.224, 331.505],
  ["M9", 181.224, 337.505],
  ["M9", 181.224, 343.505],
  ["M9", 191.224, 381.505],
  ["M9", 191.224, 387.505],
  ["M9", 191.224, 393.505],
  ["M9", 186.224, 381.505],
  ["M9", 186.224, 387.505],
  ["M9", 186.224, 393.505],
  ["M9", 181.224, 381.505],
  ["M9", 181.224, 387.505],
  ["M9", 181.224, 393.505],
  ["M9", 191.224, 431.505],
  ["M9", 191.224, 437.505],
  ["M9", 191.224, 443.505],
  ["M9", 186.224, 431.505],
  ["M9", 186.224, 437.505],
  ["M9", 186.224, 443.505],
  ["M9", 181.224, 431.505],
  ["M9", 181.224, 437.505],
  ["M9", 181.224, 443.505],
  ["M9", 191.224, 481.505],
  ["M9", 191.224, 487.505],
  ["M9", 191.224, 493.505],
  ["M9", 186.224, 481.505],
  ["M9", 186.224, 487.505],
  ["M9", 186.224, 493.505],
  ["M9", 181.224, 481.505],
  ["M9", 181.224, 487.505],
  ["M9", 181.224, 493.505],
  ["M9", 191.224, 531.505],
  ["M9", 191.224, 537.505],
  ["M9", 191.224, 543.505],
  ["M9", 186.224, 531.505],
  ["M9", 186.224, 537.505],
  ["M9", 186.224, 543.505],
  ["M9", 181.224, 531.505],
  ["M9", 181.224, 537.505],
  ["M9", 181.224, 543.505],
  ["M9", 191.224, 581.505],
  ["M9", 191.224, 587.505],
  ["M9", 191.224, 593.505],
  ["M9", 186.224, 581.505],
  ["M9", 186.224, 587.505],
  ["M9", 186.224, 593.505],
  ["M9", 181.224, 581.505],
  ["M9", 181.224, 587.505],
  ["M9", 181.224, 593.505],
  ["M9", 191.224, 631.505],
  ["M9", 191.224, 637.505],
  ["M9", 191.224, 643.505],
  ["M9", 186.224, 631.505],
  ["M9", 186.224, 637.505],
  ["M9", 186.224, 643.505],
  ["M9", 181.224, 631.505],
  ["M9", 181.224, 637.505],
  ["M9", 181.224, 643.505],
  ["M9", 191.224, 681.505],
  ["M9", 191.224, 687.505],
  ["M9", 191.224, 693.505],
  ["M9", 186.224, 681.505],
  ["M9", 186.224, 687.505],
  ["M9", 186.224, 693.505],
  ["M9", 181.224, 681.505],
  ["M9", 181.224, 687.505],
  ["M9", 181.224, 693.505],
  ["M9", 191.224, 731.505],
  ["M9", 191.224, 737.505],
  ["M9", 191.224, 743.505],
  ["M9", 186.224, 731.505],
  ["M9", 186.224, 737.505],
  ["M9", 186.224, 743.505],
  ["M9", 181.224, 731.505],
  ["M9", 181.224, 737.505],
  ["M9", 181.224, 743.505],
  ["M9", 191.224, 781.505],
  ["M9", 191.224, 787.505],
  ["M9", 191.224, 793.505],
  ["M9", 186.224, 781.505],
  ["M9", 186.224, 787.505],
  ["M9", 186.224, 793.505],
  ["M9", 181.224, 781.505],
  ["M9", 181.224, 787.505],
  ["M9", 181.224, 793.505],
]
# VSS: 64 bumps of 16 um, 768 feed points on M9
sources.VSS = [
  ["M9", 43.724, 31.505],
  ["M9", 43.724, 37.505],
  ["M9", 43.724, 43.505],
  ["M9", 38.724, 31.505],
  ["M9", 38.724, 37.505],
  ["M9", 38.724, 43.505],
  ["M9", 33.724, 31.505],
  ["M9", 33.724, 37.505],
  ["M9", 33.724, 43.505],
  ["M9", 28.724, 31.505],
  ["M9", 28.724, 37.505],
  ["M9", 28.724, 43.505],
  ["M9", 43.724, 81.505],
  ["M9", 43.724, 87.505],
  ["M9", 43.724, 93.505],
  ["M9", 38.724, 81.505],
  ["M9", 38.724, 87.505],
  ["M9", 38.724, 93.505],
  ["M9", 33.724, 81.505],
  ["M9", 33.724, 87.505],
  ["M9", 33.724, 93.505],
  ["M9", 28.724, 81.505],
  ["M9", 28.724, 87.505],
  ["M9", 28.724, 93.505],
  ["M9", 43.724, 131.505],
  ["M9", 43.724, 137.505],
  ["M9", 43.724, 143.505],
  ["M9", 38.724, 131.505],
  ["M9", 38.724, 137.505],
  ["M9", 38.724, 143.505],
  ["M9", 33.724, 131.505],
  ["M9", 33.724, 137.505],
  ["M9", 33.724, 143.505],
  ["M9", 28.724, 131.505],
  ["M9", 28.724, 137.505],
  ["M9", 28.724, 143.505],
  ["M9", 43.724, 181.505],
  ["M9", 43.724, 187.505],
  ["M9", 43.724, 193.505],
  ["M9", 38.724, 181.505],
  ["M9", 38.724, 187.505],
  ["M9", 38.724, 193.505],
  ["M9", 33.724, 181.505],
  ["M9", 33.724, 187.505],
  ["M9", 33.724, 193.505],
  ["M9", 28.724, 181.505],
  ["M9", 28.724, 187.505],
  ["M9", 28.724, 193.505],
  ["M9", 43.724, 231.505],
  ["M9", 43.724, 237.505],
  ["M9", 43.724, 243.505],
  ["M9", 38.724, 231.505],
  ["M9", 38.724, 237.505],
  ["M9", 38.724, 243.505],
  ["M9", 33.724, 231.505],
  ["M9", 33.724, 237.505],
  ["M9", 33.724, 243.505],
  ["M9", 28.724, 231.505],
  ["M9", 28.724, 237.505],
  ["M9", 28.724, 243.505],
  ["M9", 43.724, 281.505],
  ["M9", 43.724, 287.505],
  ["M9", 43.724, 293.505],
  ["M9", 38.724, 281.505],
  ["M9", 38.724, 287.505],
  ["M9", 38.724, 293.505],
  ["M9", 33.724, 281.505],
  ["M9", 33.724, 287.505],
  ["M9", 33.724, 293.505],
  ["M9", 28.724, 281.505],
  ["M9", 28.724, 287.505],
  ["M9", 28.724, 293.505],
  ["M9", 43.724, 331.505],
  ["M9", 43.724, 337.505],
  ["M9", 43.724, 343.505],
  ["M9", 38.724, 331.505],
  ["M9", 38.724, 337.505],
  ["M9", 38.724, 343.505],
  ["M9", 33.724, 331.505],
  ["M9", 33.724, 337.505],
  ["M9", 33.724, 343.505],
  ["M9", 28.724, 331.505],
  ["M9", 28.724, 337.505],
  ["M9", 28.724, 343.505],
  ["M9", 43.724, 381.505],
  ["M9", 43.724, 387.505],
  ["M9", 43.724, 393.505],
  ["M9", 38.724, 381.505],
  ["M9", 38.724, 387.505],
  ["M9", 38.724, 393.505],
  ["M9", 33.724, 381.505],
  ["M9", 33.724, 387.505],
  ["M9", 33.724, 393.505],
  ["M9", 28.724, 381.505],
  ["M9", 28.724, 387.505],
  ["M9", 28.724, 393.505],
  ["M9", 43.724, 431.505],
  ["M9", 43.724, 437.505],
  ["M9", 43.724, 443.505],
  ["M9", 38.724, 431.505],
  ["M9", 38.724, 437.505],
  ["M9", 38.724, 443.505],
  ["M9", 33.724, 431.505],
  ["M9", 33.724, 437.505],
  ["M9", 33.724, 443.505],
  ["M9", 28.724, 431.505],
  ["M9", 28.724, 437.505],
  ["M9", 28.724, 443.505],
  ["M9", 43.724, 481.505],
  ["M9", 43.724, 487.505],
  ["M9", 43.724, 493.505],
  ["M9", 38.724, 481.505],
  ["M9", 38.724, 487.505],
  ["M9", 38.724, 493.505],
  ["M9", 33.724, 481.505],
  ["M9", 33.724, 487.505],
  ["M9", 33.724, 493.505],
  ["M9", 28.724, 481.505],
  ["M9", 28.724, 487.505],
  ["M9", 28.724, 493.505],
  ["M9", 43.724, 531.505],
  ["M9", 43.724, 537.505],
  ["M9", 43.724, 543.505],
  ["M9", 38.724, 531.505],
  ["M9", 38.724, 537.505],
  ["M9", 38.724, 543.505],
  ["M9", 33.724, 531.505],
  ["M9", 33.724, 537.505],
  ["M9", 33.724, 543.505],
  ["M9", 28.724, 531.505],
  ["M9", 28.724, 537.505],
  ["M9", 28.724, 543.505],
  ["M9", 43.724, 581.505],
  ["M9", 43.724, 587.505],
  ["M9", 43.724, 593.505],
  ["M9", 38.724, 581.505],
  ["M9", 38.724, 587.505],
  ["M9", 38.724, 593.505],
  ["M9", 33.724, 581.505],
  ["M9", 33.724, 587.505],
  ["M9", 33.724, 593.505],
  ["M9", 28.724, 581.505],
  ["M9", 28.724, 587.505],
  ["M9", 28.724, 593.505],
  ["M9", 43.724, 631.505],
  ["M9", 43.724, 637.505],
  ["M9", 43.724, 643.505],
  ["M9", 38.724, 631.505],
  ["M9", 38.724, 637.505],
  ["M9", 38.724, 643.505],
  ["M9", 33.724, 631.505],
  ["M9", 33.724, 637.505],
  ["M9", 33.724, 643.505],
  ["M9", 28.724, 631.505],
  ["M9", 28.724, 637.505],
  ["M9", 28.724, 643.505],
  ["M9", 43.724, 681.505],
  ["M9", 43.724, 687.505],
  ["M9", 43.724, 693.505],
  ["M9", 38.724, 681.505],
  ["M9", 38.724, 687.505],
  ["M9", 38.724, 693.505],
  ["M9", 33.724, 681.505],
  ["M9", 33.724, 687.505],
  ["M9", 33.724, 693.505],
  ["M9", 28.724, 681.505],
  ["M9", 28.724, 687.505],
  ["M9", 28.724, 693.505],
  ["M9", 43.724, 731.505],
  ["M9", 43.724, 737.505],
  ["M9", 43.724, 743.505],
  ["M9", 38.724, 731.505],
  ["M9", 38.724, 737.505],
  ["M9", 38.724, 743.505],
  ["M9", 33.724, 731.505],
  ["M9", 33.724, 737.505],
  ["M9", 33.724, 743.505],
  ["M9", 28.724, 731.505],
  ["M9", 28.724, 737.505],
  ["M9", 28.724, 743.505],
  ["M9", 43.724, 781.505],
  ["M9", 43.724, 787.505],
  ["M9", 43.724, 793.505],
  ["M9", 38.724, 781.505],
  ["M9", 38.724, 787.505],
  ["M9", 38.724, 793.505],
  ["M9", 33.724, 781.505],
  ["M9", 33.724, 787.505],
  ["M9", 33.724, 793.505],
  ["M9", 28.724, 781.505],
  ["M9", 28.724, 787.505],
  ["M9", 28.724, 793.505],
  ["M9", 93.724, 6.505],
  ["M9", 93.724, 12.505],
  ["M9", 93.724, 18.505],
  ["M9", 88.724, 6.505],
  ["M9", 88.724, 12.505],
  ["M9", 88.724, 18.505],
  ["M9", 83.724, 6.505],
  ["M9", 83.724, 12.505],
  ["M9", 83.724, 18.505],
  ["M9", 78.724, 6.505],
  ["M9", 78.724, 12.505],
  ["M9", 78.724, 18.505],
  ["M9", 93.724, 56.505],
  ["M9", 93.724, 62.505],
  ["M9", 93.724, 68.505],
  ["M9", 88.724, 56.505],
  ["M9", 88.724, 62.505],
  ["M9", 88.724, 68.505],
  ["M9", 83.724, 56.505],
  ["M9", 83.724, 62.505],
  ["M9", 83.724, 68.505],
  ["M9", 78.724, 56.505],
  ["M9", 78.724, 62.505],
  ["M9", 78.724, 68.505],
  ["M9", 93.724, 106.505],
  ["M9", 93.724, 112.505],
  ["M9", 93.724, 118.505],
  ["M9", 88.724, 106.505],
  ["M9", 88.724, 112.505],
  ["M9", 88.724, 118.505],
  ["M9", 83.724, 106.505],
  ["M9", 83.724, 112.505],
  ["M9", 83.724, 118.505],
  ["M9", 78.724, 106.505],
  ["M9", 78.724, 112.505],
  ["M9", 78.724, 118.505],
  ["M9", 93.724, 156.505],
  ["M9", 93.724, 162.505],
  ["M9", 93.724, 168.505],
  ["M9", 88.724, 156.505],
  ["M9", 88.724, 162.505],
  ["M9", 88.724, 168.505],
  ["M9", 83.724, 156.505],
  ["M9", 83.724, 162.505],
  ["M9", 83.724, 168.505],
  ["M9", 78.724, 156.505],
  ["M9", 78.724, 162.505],
  ["M9", 78.724, 168.505],
  ["M9", 93.724, 206.505],
  ["M9", 93.724, 212.505],
  ["M9", 93.724, 218.505],
  ["M9", 88.724, 206.505],
  ["M9", 88.724, 212.505],
  ["M9", 88.724, 218.505],
  ["M9", 83.724, 206.505],
  ["M9", 83.724, 212.505],
  ["M9", 83.724, 218.505],
  ["M9", 78.724, 206.505],
  ["M9", 78.724, 212.505],
  ["M9", 78.724, 218.505],
  ["M9", 93.724, 256.505],
  ["M9", 93.724, 262.505],
  ["M9", 93.724, 268.505],
  ["M9", 88.724, 256.505],
  ["M9", 88.724, 262.505],
  ["M9", 88.724, 268.505],
  ["M9", 83.724, 256.505],
  ["M9", 83.724, 262.505],
  ["M9", 83.724, 268.505],
  ["M9", 78.724, 256.505],
  ["M9", 78.724, 262.505],
  ["M9", 78.724, 268.505],
  ["M9", 93.724, 306.505],
  ["M9", 93.724, 312.505],
  ["M9", 93.724, 318.505],
  ["M9", 88.724, 306.505],
  ["M9", 88.724, 312.505],
  ["M9", 88.724, 318.505],
  ["M9", 83.724, 306.505],
  ["M9", 83.724, 312.505],
  ["M9", 83.724, 318.505],
  ["M9", 78.724, 306.505],
  ["M9", 78.724, 312.505],
  ["M9", 78.724, 318.505],
  ["M9", 93.724, 356.505],
  ["M9", 93.724, 362.505],
  ["M9", 93.724, 368.505],
  ["M9", 88.724, 356.505],
  ["M9", 88.724, 362.505],
  ["M9", 88.724, 368.505],
  ["M9", 83.724, 356.505],
  ["M9", 83.724, 362.505],
  ["M9", 83.724, 368.505],
  ["M9", 78.724, 356.505],
  ["M9", 78.724, 362.505],
  ["M9", 78.724, 368.505],
  ["M9", 93.724, 406.505],
  ["M9", 93.724, 412.505],
  ["M9", 93.724, 418.505],
  ["M9", 88.724, 406.505],
  ["M9", 88.724, 412.505],
  ["M9", 88.724, 418.505],
  ["M9", 83.724, 406.505],
  ["M9", 83.724, 412.505],
  ["M9", 83.724, 418.505],
  ["M9", 78.724, 406.505],
  ["M9", 78.724, 412.505],
  ["M9", 78.724, 418.505],
  ["M9", 93.724, 456.505],
  ["M9", 93.724, 462.505],
  ["M9", 93.724, 468.505],
  ["M9", 88.724, 456.505],
  ["M9", 88.724, 462.505],
  ["M9", 88.724, 468.505],
  ["M9", 83.724, 456.505],
  ["M9", 83.724, 462.505],
  ["M9", 83.724, 468.505],
  ["M9", 78.724, 456.505],
  ["M9", 78.724, 462.505],
  ["M9", 78.724, 468.505],
  ["M9", 93.724, 506.505],
  ["M9", 93.724, 512.505],
  ["M9", 93.724, 518.505],
  ["M9", 88.724, 506.505],
  ["M9", 88.724, 512.505],
  ["M9", 88.724, 518.505],
  ["M9", 83.724, 506.505],
  ["M9", 83.724, 512.505],
  ["M9", 83.724, 518.505],
  ["M9", 78.724, 506.505],
  ["M9", 78.724, 512.505],
  ["M9", 78.724, 518.505],
  ["M9", 93.724, 556.505],
  ["M9", 93.724, 562.505],
  ["M9", 93.724, 568.505],
  ["M9", 88.724, 556.505],
  ["M9", 88.724, 562.505],
  ["M9", 88.724, 568.505],
  ["M9", 83.724, 556.505],
  ["M9", 83.724, 562.505],
  ["M9", 83.724, 568.505],
  ["M9", 78.724, 556.505],
  ["M9", 78.724, 562.505],
  ["M9", 78.724, 568.505],
  ["M9", 93.724, 606.505],
  ["M9", 93.724, 612.505],
  ["M9", 93.724, 618.505],
  ["M9", 88.724, 606.505],
  ["M9", 88.724, 612.505],
  ["M9", 88.724, 618.505],
  ["M9", 83.724, 606.505],
  ["M9", 83.724, 612.505],
  ["M9", 83.724, 618.505],
  ["M9", 78.724, 606.505],
  ["M9", 78.724, 612.505],
  ["M9", 78.724, 618.505],
  ["M9", 93.724, 656.505],
  ["M9", 93.724, 662.505],
  ["M9", 93.724, 668.505],
  ["M9", 88.724, 656.505],
  ["M9", 88.724, 662.505],
  ["M9", 88.724, 668.505],
  ["M9", 83.724, 656.505],
  ["M9", 83.724, 662.505],
  ["M9", 83.724, 668.505],
  ["M9", 78.724, 656.505],
  ["M9", 78.724, 662.505],
  ["M9", 78.724, 668.505],
  ["M9", 93.724, 706.505],
  ["M9", 93.724, 712.505],
  ["M9", 93.724, 718.505],
  ["M9", 88.724, 706.505],
  ["M9", 88.724, 712.505],
  ["M9", 88.724, 718.505],
  ["M9", 83.724, 706.505],
  ["M9", 83.724, 712.505],
  ["M9", 83.724, 718.505],
  ["M9", 78.724, 706.505],
  ["M9", 78.724, 712.505],
  ["M9", 78.724, 718.505],
  ["M9", 93.724, 756.505],
  ["M9", 93.724, 762.505],
  ["M9", 93.724, 768.505],
  ["M9", 88.724, 756.505],
  ["M9", 88.724, 762.505],
  ["M9", 88.724, 768.505],
  ["M9", 83.724, 756.505],
  ["M9", 83.724, 762.505],
  ["M9", 83.724, 768.505],
  ["M9", 78.724, 756.505],
  ["M9", 78.724, 762.505],
  ["M9", 78.724, 768.505],
  ["M9", 143.724, 31.505],
  ["M9", 143.724, 37.505],
  ["M9", 143.724, 43.505],
  ["M9", 138.724, 31.505],
  ["M9", 138.724, 37.505],
  ["M9", 138.724, 43.505],
  ["M9", 133.724, 31.505],
  ["M9", 133.724, 37.505],
  ["M9", 133.724, 43.505],
  ["M9", 128.724, 31.505],
  ["M9", 128.724, 37.505],
  ["M9", 128.724, 43.505],
  ["M9", 143.724, 81.505],
  ["M9", 143.724, 87.505],
  ["M9", 143.724, 93.505],
  ["M9", 138.724, 81.505],
  ["M9", 138.724, 87.505],
  ["M9", 138.724, 93.505],
  ["M9", 133.724, 81.505],
  ["M9", 133.724, 87.505],
  ["M9", 133.724, 93.505],
  ["M9", 128.724, 81.505],
  ["M9", 128.724, 87.505],
  ["M9", 128.724, 93.505],
  ["M9", 143.724, 131.505],
  ["M9", 143.724, 137.505],
  ["M9", 143.724, 143.505],
  ["M9", 138.724, 131.505],
  ["M9", 138.724, 137.505],
  ["M9", 138.724, 143.505],
  ["M9", 133.724, 131.505],
  ["M9", 133.724, 137.505],
  ["M9", 133.724, 143.505],
  ["M9", 128.724, 131.505],
  ["M9", 128.724, 137.505],
  ["M9", 128.724, 143.505],
  ["M9", 143.724, 181.505],
  ["M9", 143.724, 187.505],
  ["M9", 143.724, 193.505],
  ["M9", 138.724, 181.505],
  ["M9", 138.724, 187.505],
  ["M9", 138.724, 193.505],
  ["M9", 133.724, 181.505],
  ["M9", 133.724, 187.505],
  ["M9", 133.724, 193.505],
  ["M9", 128.724, 181.505],
  ["M9", 128.724, 187.505],
  ["M9", 128.724, 193.505],
  ["M9", 143.724, 231.505],
  ["M9", 143.724, 237.505],
  ["M9", 143.724, 243.505],
  ["M9", 138.724, 231.505],
  ["M9", 138.724, 237.505],
  ["M9", 138.724, 243.505],
  ["M9", 133.724, 231.505],
  ["M9", 133.724, 237.505],
  ["M9", 133.724, 243.505],
  ["M9", 128.724, 231.505],
  ["M9", 128.724, 237.505],
  ["M9", 128.724, 243.505],
  ["M9", 143.724, 281.505],
  ["M9", 143.724, 287.505],
  ["M9", 143.724, 293.505],
  ["M9", 138.724, 281.505],
  ["M9", 138.724, 287.505],
  ["M9", 138.724, 293.505],
  ["M9", 133.724, 281.505],
  ["M9", 133.724, 287.505],
  ["M9", 133.724, 293.505],
  ["M9", 128.724, 281.505],
  ["M9", 128.724, 287.505],
  ["M9", 128.724, 293.505],
  ["M9", 143.724, 331.505],
  ["M9", 143.724, 337.505],
  ["M9", 143.724, 343.505],
  ["M9", 138.724, 331.505],
  ["M9", 138.724, 337.505],
  ["M9", 138.724, 343.505],
  ["M9", 133.724, 331.505],
  ["M9", 133.724, 337.505],
  ["M9", 133.724, 343.505],
  ["M9", 128.724, 331.505],
  ["M9", 128.724, 337.505],
  ["M9", 128.724, 343.505],
  ["M9", 143.724, 381.505],
  ["M9", 143.724, 387.505],
  ["M9", 143.724, 393.505],
  ["M9", 138.724, 381.505],
  ["M9", 138.724, 387.505],
  ["M9", 138.724, 393.505],
  ["M9", 133.724, 381.505],
  ["M9", 133.724, 387.505],
  ["M9", 133.724, 393.505],
  ["M9", 128.724, 381.505],
  ["M9", 128.724, 387.505],
  ["M9", 128.724, 393.505],
  ["M9", 143.724, 431.505],
  ["M9", 143.724, 437.505],
  ["M9", 143.724, 443.505],
  ["M9", 138.724, 431.505],
  ["M9", 138.724, 437.505],
  ["M9", 138.724, 443.505],
  ["M9", 133.724, 431.505],
  ["M9", 133.724, 437.505],
  ["M9", 133.724, 443.505],
  ["M9", 128.724, 431.505],
  ["M9", 128.724, 437.505],
  ["M9", 128.724, 443.505],
  ["M9", 143.724, 481.505],
  ["M9", 143.724, 487.505],
  ["M9", 143.724, 493.505],
  ["M9", 138.724, 481.505],
  ["M9", 138.724, 487.505],
  ["M9", 138.724, 493.505],
  ["M9", 133.724, 481.505],
  ["M9", 133.724, 487.505],
  ["M9", 133.724, 493.505],
  ["M9", 128.724, 481.505],
  ["M9", 128.724, 487.505],
  ["M9", 128.724, 493.505],
  ["M9", 143.724, 531.505],
  ["M9", 143.724, 537.505],
  ["M9", 143.724, 543.505],
  ["M9", 138.724, 531.505],
  ["M9", 138.724, 537.505],
  ["M9", 138.724, 543.505],
  ["M9", 133.724, 531.505],
  ["M9", 133.724, 537.505],
  ["M9", 133.724, 543.505],
  ["M9", 128.724, 531.505],
  ["M9", 128.724, 537.505],
  ["M9", 128.724, 543.505],
  ["M9", 143.724, 581.505],
  ["M9", 143.724, 587.505],
  ["M9", 143.724, 593.505],
  ["M9", 138.724, 581.505],
  ["M9", 138.724, 587.505],
  ["M9", 138.724, 593.505],
  ["M9", 133.724, 581.505],
  ["M9", 133.724, 587.505],
  ["M9", 133.724, 593.505],
  ["M9", 128.724, 581.505],
  ["M9", 128.724, 587.505],
  ["M9", 128.724, 593.505],
  ["M9", 143.724, 631.505],
  ["M9", 143.724, 637.505],
  ["M9", 143.724, 643.505],
  ["M9", 138.724, 631.505],
  ["M9", 138.724, 637.505],
  ["M9", 138.724, 643.505],
  ["M9", 133.724, 631.505],
  ["M9", 133.724, 637.505],
  ["M9", 133.724, 643.505],
  ["M9", 128.724, 631.505],
  ["M9", 128.724, 637.505],
  ["M9", 128.724, 643.505],
  ["M9", 143.724, 681.505],
  ["M9", 143.724, 687.505],
  ["M9", 143.724, 693.505],
  ["M9", 138.724, 681.505],
  ["M9", 138.724, 687.505],
  ["M9", 138.724, 693.505],
  ["M9", 133.724, 681.505],
  ["M9", 133.724, 687.505],
  ["M9", 133.724, 693.505],
  ["M9", 128.724, 681.505],
  ["M9", 128.724, 687.505],
  ["M9", 128.724, 693.505],
  ["M9", 143.724, 731.505],
  ["M9", 143.724, 737.505],
  ["M9", 143.724, 743.505],
  ["M9", 138.724, 731.505],
  ["M9", 138.724, 737.505],
  ["M9", 138.724, 743.505],
  ["M9", 133.724, 731.505],
  ["M9", 133.724, 737.505],
  ["M9", 133.724, 743.505],
  ["M9", 128.724, 731.505],
  ["M9", 128.724, 737.505],
  ["M9", 128.724, 743.505],
  ["M9", 143.724, 781.505],
  ["M9", 143.724, 787.505],
  ["M9", 143.724, 793.505],
  ["M9", 138.724, 781.505],
  ["M9", 138.724, 787.505],
  ["M9", 138.724, 793.505],
  ["M9", 133.724, 781.505],
  ["M9", 133.724, 787.505],
  ["M9", 133.724, 793.505],
  ["M9", 128.724, 781.505],
  ["M9", 128.724, 787.505],
  ["M9", 128.724, 793.505],
  ["M9", 193.724, 6.505],
  ["M9", 193.724, 12.505],
  ["M9", 193.724, 18.505],
  ["M9", 188.724, 6.505],
  ["M9", 188.724, 12.505],
  ["M9", 188.724, 18.505],
  ["M9", 183.724, 6.505],
  ["M9", 183.724, 12.505],
  ["M9", 183.724, 18.505],
  ["M9", 178.724, 6.505],
  ["M9", 178.724, 12.505],
  ["M9", 178.724, 18.505],
  ["M9", 193.724, 56.505],
  ["M9", 193.724, 62.505],
  ["M9", 193.724, 68.505],
  ["M9", 188.724, 56.505],
  ["M9", 188.724, 62.505],
  ["M9", 188.724, 68.505],
  ["M9", 183.724, 56.505],
  ["M9", 183.724, 62.505],
  ["M9", 183.724, 68.505],
  ["M9", 178.724, 56.505],
  ["M9", 178.724, 62.505],
  ["M9", 178.724, 68.505],
  ["M9", 193.724, 106.505],
  ["M9", 193.724, 112.505],
  ["M9", 193.724, 118.505],
  ["M9", 188.724, 106.505],
  ["M9", 188.724, 112.505],
  ["M9", 188.724, 118.505],
  ["M9", 183.724, 106.505],
  ["M9", 183.724, 112.505],
  ["M9", 183.724, 118.505],
  ["M9", 178.724, 106.505],
  ["M9", 178.724, 112.505],
  ["M9", 178.724, 118.505],
  ["M9", 193.724, 156.505],
  ["M9", 193.724, 162.505],
  ["M9", 193.724, 168.505],
  ["M9", 188.724, 156.505],
  ["M9", 188.724, 162.505],
  ["M9", 188.724, 168.505],
  ["M9", 183.724, 156.505],
  ["M9", 183.724, 162.505],
  ["M9", 183.724, 168.505],
  ["M9", 178.724, 156.505],
  ["M9", 178.724, 162.505],
  ["M9", 178.724, 168.505],
  ["M9", 193.724, 206.505],
  ["M9", 193.724, 212.505],
  ["M9", 193.724, 218.505],
  ["M9", 188.724, 206.505],
  ["M9", 188.724, 212.505],
  ["M9", 188.724, 218.505],
  ["M9", 183.724, 206.505],
  ["M9", 183.724, 212.505],
  ["M9", 183.724, 218.505],
  ["M9", 178.724, 206.505],
  ["M9", 178.724, 212.505],
  ["M9", 178.724, 218.505],
  ["M9", 193.724, 256.505],
  ["M9", 193.724, 262.505],
  ["M9", 193.724, 268.505],
  ["M9", 188.724, 256.505],
  ["M9", 188.724, 262.505],
  ["M9", 188.724, 268.505],
  ["M9", 183.724, 256.505],
  ["M9", 183.724, 262.505],
  ["M9", 183.724, 268.505],
  ["M9", 178.724, 256.505],
  ["M9", 178.724, 262.505],
  ["M9", 178.724, 268.505],
  ["M9", 193.724, 306.505],
  ["M9", 193.724, 312.505],
  ["M9", 193.724, 318.505],
  ["M9", 188.724, 306.505],
  ["M9", 188.724, 312.505],
  ["M9", 188.724, 318.505],
  ["M9", 183.724, 306.505],
  ["M9", 183.724, 312.505],
  ["M9", 183.724, 318.505],
  ["M9", 178.724, 306.505],
  ["M9", 178.724, 312.505],
  ["M9", 178.724, 318.505],
  ["M9", 193.724, 356.505],
  ["M9", 193.724, 362.505],
  ["M9", 193.724, 368.505],
  ["M9", 188.724, 356.505],
  ["M9", 188.724, 362.505],
  ["M9", 188.724, 368.505],
  ["M9", 183.724, 356.505],
  ["M9", 183.724, 362.505],
  ["M9", 183.724, 368.505],
  ["M9", 178.724, 356.505],
  ["M9", 178.724, 362.505],
  ["M9", 178.724, 368.505],
  ["M9", 193.724, 406.505],
  ["M9", 193.724, 412.505],
  ["M9", 193.724, 418.505],
  ["M9", 188.724, 406.505],
  ["M9", 188.724, 412.505],
  ["M9", 188.724, 418.505],
  ["M9", 183.724, 406.505],
  ["M9", 183.724, 412.505],
  ["M9", 183.724, 418.505],
  ["M9", 178.724, 406.505],
  ["M9", 178.724, 412.505],
  ["M9", 178.724, 418.505],
  ["M9", 193.724, 456.505],
  ["M9", 193.724, 462.505],
  ["M9", 193.724, 468.505],
  ["M9", 188.724, 456.505],
  ["M9", 188.724, 462.505],
  ["M9", 188.724, 468.505],
  ["M9", 183.724, 456.505],
  ["M9", 183.724, 462.505],
  ["M9", 183.724, 468.505],
  ["M9", 178.724, 456.505],
  ["M9", 178.724, 462.505],
  ["M9", 178.724, 468.505],
  ["M9", 193.724, 506.505],
  ["M9", 193.724, 512.505],
  ["M9", 193.724, 518.505],
  ["M9", 188.724, 506.505],
  ["M9", 188.724, 512.505],
  ["M9", 188.724, 518.505],
  ["M9", 183.724, 506.505],
  ["M9", 183.724, 512.505],
  ["M9", 183.724, 518.505],
  ["M9", 178.724, 506.505],
  ["M9", 178.724, 512.505],
  ["M9", 178.724, 518.505],
  ["M9", 193.724, 556.505],
  ["M9", 193.724, 562.505],
  ["M9", 193.724, 568.505],
  ["M9", 188.724, 556.505],
  ["M9", 188.724, 562.505],
  ["M9", 188.724, 568.505],
  ["M9", 183.724, 556.505],
  ["M9", 183.724, 562.505],
  ["M9", 183.724, 568.505],
  ["M9", 178.724, 556.505],
  ["M9", 178.724, 562.505],
  ["M9", 178.724, 568.505],
  ["M9", 193.724, 606.505],
  ["M9", 193.724, 612.505],
  ["M9", 193.724, 618.505],
  ["M9", 188.724, 606.505],
  ["M9", 188.724, 612.505],
  ["M9", 188.724, 618.505],
  ["M9", 183.724, 606.505],
  ["M9", 183.724, 612.505],
  ["M9", 183.724, 618.505],
  ["M9", 178.724, 606.505],
  ["M9", 178.724, 612.505],
  ["M9", 178.724, 618.505],
  ["M9", 193.724, 656.505],
  ["M9", 193.724, 662.505],
  ["M9", 193.724, 668.505],
  ["M9", 188.724, 656.505],
  ["M9", 188.724, 662.505],
  ["M9", 188.724, 668.505],
  ["M9", 183.724, 656.505],
  ["M9", 183.724, 662.505],
  ["M9", 183.724, 668.505],
  ["M9", 178.724, 656.505],
  ["M9", 178.724, 662.505],
  ["M9", 178.724, 668.505],
  ["M9", 193.724, 706.505],
  ["M9", 193.724, 712.505],
  ["M9", 193.724, 718.505],
  ["M9", 188.724, 706.505],
  ["M9", 188.724, 712.505],
  ["M9", 188.724, 718.505],
  ["M9", 183.724, 706.505],
  ["M9", 183.724, 712.505],
  ["M9", 183.724, 718.505],
  ["M9", 178.724, 706.505],
  ["M9", 178.724, 712.505],
  ["M9", 178.724, 718.505],
  ["M9", 193.724, 756.505],
  ["M9", 193.724, 762.505],
  ["M9", 193.724, 768.505],
  ["M9", 188.724, 756.505],
  ["M9", 188.724, 762.505],
  ["M9", 188.724, 768.505],
  ["M9", 183.724, 756.505],
  ["M9", 183.724, 762.505],
  ["M9", 183.724, 768.505],
  ["M9", 178.724, 756.505],
  ["M9", 178.724, 762.505],
  ["M9", 178.724, 768.505],
]
