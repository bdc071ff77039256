d7e552adfd552d6360c9bf1250b3e4cd  final.def
6e4f8154a0664fbae5f06a32ff63bbf7  final.v
