89b4caf0b71e7f0fe632fb586b38eec9cc8adcb33f9847f49cf49d9c52fae087  final.odb
642f9b85bd7b755c6c3b0c134a436caace1bac40d7d496da61685f7279689dac  final.def
d4429855bb8d8b4585ce07931c0bbfc9dfcdd3fac4878fdb04d19c13336c2ff4  final.v
