design = "designs/report_formatter.json"

[files]
synth = "build/report_formatter/signoff/synth.v"
odb = "build/report_formatter/signoff/final.odb"
gds = "build/report_formatter/signoff/final.gds"
