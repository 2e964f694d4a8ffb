# SHA-256 of the final layouts that an ECO starts from; written by make eco-start-sums
4212e584677f16d855b0d55d134aa0fec2c8f6a8bb37a39e1ba0cddfb739396c  tpe_slice/final/tpe_slice.def
533e29e736ff232666e9c64a31bb7e192c35f24dcc94731bce8152db76f9da65  tpe_slice/final/tpe_slice.gds
968cc6c3e77cdf657930786a78e6c02f01f8c415e8d8ee06a6fc6ba15d6dfb44  tpe_top/final/tpe_top.def
83c4a0a59d54527435d8630a716149485867227ded29bd334be98f2efc8b9e4b  tpe_top/final/tpe_top.gds
